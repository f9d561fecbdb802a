// ---------------------------------------------------------------------------
// acc_tb.sv   unit test of the accumulators and output buffer
// ---------------------------------------------------------------------------

module acc_tb;
  import npdfe_pkg::*;

  localparam int PASSES = 60;

  logic                          clk;
  logic                          rst_n;
  logic [LANES-1:0][PROD_W-1:0]  product0;
  logic [LANES-1:0][PROD_W-1:0]  product1;
  logic                          acc_valid;
  logic                          acc_first;
  logic                          acc_last;
  logic                          acc_hold;
  logic                          sym_valid;
  logic [Y_W-1:0]                sym_y;
  logic                          sym_take;

  npdfe_ffe_acc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .product0  (product0),
    .product1  (product1),
    .acc_valid (acc_valid),
    .acc_first (acc_first),
    .acc_last  (acc_last),
    .acc_hold  (acc_hold),
    .sym_valid (sym_valid),
    .sym_y     (sym_y),
    .sym_take  (sym_take)
  );

  logic signed [63:0]            sums [LANES];
  logic [LANES-1:0][PROD_W-1:0]  next_product0;
  logic [LANES-1:0][PROD_W-1:0]  next_product1;
  logic [Y_W-1:0]      expected [$];
  int                  taken;
  int                  errors;
  int                  holds;
  int                  passes_done;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [Y_W-1:0] reference_y(input logic signed [63:0] exact);
    logic signed [63:0] wrapped;
    logic signed [63:0] shifted;
    wrapped = exact <<< (64 - ACC_W);
    wrapped = wrapped >>> (64 - ACC_W);
    shifted = (wrapped + 512) >>> 10;
    if (shifted > 2047) begin
      return 12'h7FF;
    end
    if (shifted < -2048) begin
      return 12'h800;
    end
    return shifted[Y_W-1:0];
  endfunction

  function automatic logic [PROD_W-1:0] pick_product(input int scale);
    logic signed [PROD_W-1:0] value;
    value = PROD_W'($urandom);
    return PROD_W'(value >>> scale);
  endfunction

  // Taker: one symbol every 12 cycles or more, with long stalls
  initial begin
    sym_take = 1'b0;
    taken = 0;
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (sym_valid) begin
        if (sym_y !== expected[0]) begin
          errors++;
          $display("symbol %0d: y %h, expected %h", taken, sym_y, expected[0]);
        end
        void'(expected.pop_front());
        taken++;
        sym_take = 1'b1;
        @(negedge clk);
        sym_take = 1'b0;
        repeat ($urandom_range(0, 7) == 0 ? $urandom_range(10, 400) : 10) @(negedge clk);
      end
    end
  end

  initial begin
    errors = 0;
    holds = 0;
    passes_done = 0;
    rst_n = 1'b0;
    acc_valid = 1'b0;
    acc_first = 1'b0;
    acc_last = 1'b0;
    product0 = '0;
    product1 = '0;
    next_product0 = '0;
    next_product1 = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Pass starts follow the sequencer's rule: the buffer is free and
    // nothing is held in the cycle before, and passes are a pass apart.
    begin
      int started;
      int cycle;
      int last_start;
      int previous_start;
      int scale;
      started = 0;
      cycle = 0;
      last_start = -2 * BANK_TAPS;
      previous_start = -2 * BANK_TAPS;
      scale = 0;
      while (passes_done < PASSES) begin
        int step;
        // Controls lead their products by one cycle
        step = cycle - last_start - FIRST_PRODUCT + 1;
        if (step < 0) begin
          step = cycle - previous_start - FIRST_PRODUCT + 1;
        end
        acc_valid = (step >= 0) && (step < BANK_TAPS);
        acc_first = acc_valid && (step == 0);
        acc_last = acc_valid && (step == BANK_TAPS - 1);
        if (acc_first) begin
          scale = (started % 3 == 1) ? 0 : 12;
          for (int lane = 0; lane < LANES; lane++) begin
            sums[lane] = 0;
          end
        end
        product0 = next_product0;
        product1 = next_product1;
        for (int lane = 0; lane < LANES; lane++) begin
          next_product0[lane] = pick_product(scale);
          next_product1[lane] = pick_product(scale);
          if (acc_valid) begin
            sums[lane] += 64'(signed'(next_product0[lane])) + 64'(signed'(next_product1[lane]));
          end
        end
        if (acc_last) begin
          for (int lane = 0; lane < LANES; lane++) begin
            expected.push_back(reference_y(sums[lane]));
          end
          passes_done++;
        end
        if (acc_hold) begin
          holds++;
        end
        if (started < PASSES && cycle >= last_start + BANK_TAPS - 1 && !sym_valid && !acc_hold) begin
          started++;
          previous_start = last_start;
          last_start = cycle + 1;
        end
        @(negedge clk);
        cycle++;
      end
      acc_valid = 1'b0;
      acc_first = 1'b0;
      acc_last = 1'b0;
      product0 = next_product0;
      product1 = next_product1;
      @(negedge clk);
    end

    wait (expected.size() == 0);
    repeat (20) @(negedge clk);
    $display("FIGURE symbols %0d", taken);
    $display("FIGURE held_cycles %0d", holds);
    if (errors == 0 && taken == PASSES * LANES && holds > 0) begin
      $display("PASS acc_tb");
    end else begin
      $display("FAIL acc_tb: %0d mismatches, %0d symbols", errors, taken);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000000;
    $display("FAIL acc_tb: watchdog");
    $finish;
  end

endmodule
