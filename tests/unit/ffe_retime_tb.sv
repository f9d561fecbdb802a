// ---------------------------------------------------------------------------
// ffe_retime_tb.sv   retimed FFE bank against the bank of release 1.2
// ---------------------------------------------------------------------------

module ffe_retime_tb;
  timeunit 1ns;
  timeprecision 100ps;

  import npdfe_pkg::*;

  localparam int CYCLES = 1000000;
  localparam int READ_SPACING = (BANK_TAPS / 2 - 2) / BLOCK_WORDS;

  typedef struct packed {
    logic                    open;
    logic                    next_load;
    logic [WORD_INDEX_W-1:0] next_index;
    logic                    window_load;
    logic                    window_shift;
    logic                    window_odd;
    logic                    new_sample;
    logic                    new_coef;
  } step_t;

  logic                               clk;
  logic                               rst_n;
  logic                               enable;
  logic                               enable_latched;
  logic                               gclk;
  logic [WORD_W-1:0]                  sample_word;
  logic                               next_load;
  logic [WORD_INDEX_W-1:0]            next_index;
  logic                               window_load;
  logic                               window_shift;
  logic                               window_odd;
  logic [WORD_W-1:0]                  coef_word;
  logic [LANES-1:0][PROD_W-1:0]       product;
  logic [LANES-1:0][PROD_W-1:0]       expected;

  step_t                              plan[$];
  int                                 seed;
  int                                 checks;
  int                                 errors;
  int                                 edges;
  int                                 skipped_edges;
  int                                 resets;
  int                                 resets_in_pass;
  int                                 passes;
  int                                 nonzero;
  int                                 extremes;
  int                                 state_checks;
  int                                 state_errors;
  int                                 resets_loading;
  int                                 resets_with_coef;
  int                                 resets_with_samples;
  logic                               in_pass;
  logic                               shadow_load;
  logic [MULT_COEF_W-1:0]             shadow_coef;
  logic [2*SAMPLE_W-1:0]              shadow_samples;

  // -------------------------------------------------------------------------
  // Clock and root gate
  // -------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Latch open while clk is low, as in the kit's gate cell
  always_latch begin
    if (!clk) begin
      enable_latched = enable;
    end
  end

  assign gclk = clk & enable_latched;

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------

  npdfe_ffe_bank dut (
    .clk          (gclk),
    .rst_n        (rst_n),
    .sample_word  (sample_word),
    .next_load    (next_load),
    .next_index   (next_index),
    .window_load  (window_load),
    .window_shift (window_shift),
    .window_odd   (window_odd),
    .coef_word    (coef_word),
    .product      (product)
  );

  npdfe_ffe_bank_release1_2 reference (
    .clk          (gclk),
    .rst_n        (rst_n),
    .sample_word  (sample_word),
    .next_load    (next_load),
    .next_index   (next_index),
    .window_load  (window_load),
    .window_shift (window_shift),
    .window_odd   (window_odd),
    .coef_word    (coef_word),
    .product      (expected)
  );

  // -------------------------------------------------------------------------
  // Values
  // -------------------------------------------------------------------------

  function automatic logic [SAMPLE_W-1:0] pick_sample(input int extreme_share);
    if ($urandom_range(0, 99) >= extreme_share) begin
      return SAMPLE_W'($urandom);
    end
    case ($urandom_range(0, 3))
      0: return 10'h200;
      1: return 10'h1FF;
      2: return 10'h000;
      default: return 10'h3FF;
    endcase
  endfunction

  function automatic logic [MULT_COEF_W-1:0] pick_coef(input int extreme_share);
    if ($urandom_range(0, 99) >= extreme_share) begin
      return MULT_COEF_W'($urandom);
    end
    case ($urandom_range(0, 3))
      0: return 14'h2000;
      1: return 14'h1FFF;
      2: return 14'h0000;
      default: return 14'h3FFF;
    endcase
  endfunction

  // The bits outside the fields are random, so that a bank that reads them
  // shows up.
  function automatic logic [WORD_W-1:0] pick_sample_word(input int extreme_share);
    logic [WORD_W-1:0] word;
    word = $urandom;
    word[SAMPLE_W-1:0] = pick_sample(extreme_share);
    word[16 +: SAMPLE_W] = pick_sample(extreme_share);
    return word;
  endfunction

  function automatic logic [WORD_W-1:0] pick_coef_word(input int extreme_share);
    logic [WORD_W-1:0] word;
    word = $urandom;
    word[COEF_W-1 -: MULT_COEF_W] = pick_coef(extreme_share);
    return word;
  endfunction

  // -------------------------------------------------------------------------
  // Plans
  // -------------------------------------------------------------------------

  // Every control random, with shares drawn for the segment
  function automatic void plan_random(input int length);
    int open_share;
    int load_share;
    int window_load_share;
    int shift_share;
    step_t step;
    case ($urandom_range(0, 3))
      0: open_share = 100;
      1: open_share = 90;
      2: open_share = 50;
      default: open_share = 10;
    endcase
    load_share = $urandom_range(0, 50);
    window_load_share = $urandom_range(0, 20);
    shift_share = $urandom_range(20, 100);
    for (int cycle = 0; cycle < length; cycle++) begin
      step.open = $urandom_range(0, 99) < open_share;
      step.next_load = $urandom_range(0, 99) < load_share;
      step.next_index = WORD_INDEX_W'($urandom_range(0, BLOCK_WORDS - 1));
      step.window_load = $urandom_range(0, 99) < window_load_share;
      step.window_shift = $urandom_range(0, 99) < shift_share;
      step.window_odd = $urandom_range(0, 1) == 1;
      step.new_sample = $urandom_range(0, 3) != 0;
      step.new_coef = $urandom_range(0, 3) != 0;
      plan.push_back(step);
    end
  endfunction

  // Passes as the sequencer runs them. The controls of step k of a pass
  // starting in cycle S are given for cycle S + k + 3, and the gate is open
  // in the cycles whose closing edge the bank needs: S + 1 to S + 123 and two
  // cycles after each first-window read.
  function automatic void plan_passes(input int count);
    step_t segment[];
    int    starts[];
    int    cycle;
    int    lead;
    int    gap;
    int    read;
    int    pick;

    starts = new[count];
    lead = $urandom_range(14, 40);
    cycle = lead;
    for (int pass = 0; pass < count; pass++) begin
      starts[pass] = cycle;
      pick = $urandom_range(0, 3);
      gap = (pick < 2) ? 0 : (pick == 2) ? $urandom_range(1, 12) : $urandom_range(13, 300);
      cycle += BANK_TAPS + gap;
    end
    segment = new[cycle + BANK_TAPS + 8];
    foreach (segment[index]) begin
      segment[index] = '0;
    end

    // First windows of the first block, read ahead of its pass
    for (int word = 0; word < BLOCK_WORDS; word++) begin
      read = 2 * word + $urandom_range(0, 1);
      segment[read + 1].open = 1'b1;
      segment[read + 2].open = 1'b1;
      segment[read + 2].next_load = 1'b1;
      segment[read + 2].next_index = WORD_INDEX_W'(word);
      segment[read + 2].new_sample = 1'b1;
    end

    for (int pass = 0; pass < count; pass++) begin
      int start;
      start = starts[pass];
      for (int step = 0; step < BANK_TAPS; step++) begin
        segment[start + step + 2].new_coef = 1'b1;
      end
      for (int edge_cycle = start + 1; edge_cycle <= start + BANK_TAPS + 3; edge_cycle++) begin
        segment[edge_cycle].open = 1'b1;
      end
      segment[start + 2].window_load = 1'b1;
      for (int step = 0; step < BANK_TAPS - 1; step++) begin
        segment[start + step + 3].window_shift = 1'b1;
        segment[start + step + 3].window_odd = (step % 2) == 0;
        segment[start + step + 3].new_sample = 1'b1;
      end

      // First windows of the next block, read in free even steps
      for (int word = 0; word < BLOCK_WORDS; word++) begin
        read = start + 2 * (1 + READ_SPACING * word + $urandom_range(0, READ_SPACING - 1));
        segment[read + 1].open = 1'b1;
        segment[read + 2].open = 1'b1;
        segment[read + 2].next_load = 1'b1;
        segment[read + 2].next_index = WORD_INDEX_W'(word);
        segment[read + 2].new_sample = 1'b1;
      end
    end

    foreach (segment[index]) begin
      plan.push_back(segment[index]);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------------

  task automatic compare();
    for (int lane = 0; lane < LANES; lane++) begin
      checks++;
      if ($isunknown(product[lane]) || product[lane] !== expected[lane]) begin
        errors++;
        if (errors <= 10) begin
          $display("%t lane %0d: product %h, release 1.2 %h", $realtime, lane, product[lane], expected[lane]);
        end
      end
      if (expected[lane] != '0) begin
        nonzero++;
      end
      if (expected[lane] == PROD_W'(24'h400000)) begin
        extremes++;
      end
    end
  endtask

  // A register without a reset keeps its value through the reset, but the
  // bank clears every register that reads it, so the products cannot show
  // it. The bank's own registers are therefore checked against zero while
  // the reset is asserted.
  task automatic expect_cleared(input string name, input logic [255:0] value);
    state_checks++;
    if (value !== '0) begin
      errors++;
      state_errors++;
      if (state_errors <= 10) begin
        $display("%t %s is %0h during reset", $realtime, name, value);
      end
    end
  endtask

  task automatic check_reset_state();
    expect_cleared("sample_low", 256'(dut.sample_low));
    expect_cleared("sample_high", 256'(dut.sample_high));
    expect_cleared("load_q", 256'(dut.load_q));
    expect_cleared("index_q", 256'(dut.index_q));
    expect_cleared("window_load_q", 256'(dut.window_load_q));
    expect_cleared("window_shift_q", 256'(dut.window_shift_q));
    expect_cleared("window_odd_q", 256'(dut.window_odd_q));
    expect_cleared("held_sample", 256'(dut.held_sample));
    expect_cleared("next_window", 256'(dut.next_window));
    expect_cleared("window", 256'(dut.window));
    expect_cleared("coef_q", 256'(dut.coef_q));
    expect_cleared("lane_coef", 256'(dut.lane_coef));
    expect_cleared("product", 256'(dut.product));
  endtask

  // Right after every edge of clk, in mid-cycle, and right after each reset
  // is asserted, none of which meets an input change or a reset edge.
  always @(posedge clk) begin
    #0.5;
    compare();
  end

  always @(negedge clk) begin
    #1;
    compare();
  end

  always @(negedge rst_n) begin
    #0.1;
    compare();
  end

  always @(posedge clk or negedge clk or negedge rst_n) begin
    #0.1;
    if (!rst_n) begin
      check_reset_state();
    end
  end

  // Input registers as the bank holds them, to count the resets that meet
  // a pending load, a nonzero coefficient or nonzero samples
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      if (shadow_load) begin
        resets_loading++;
      end
      if (shadow_coef != '0) begin
        resets_with_coef++;
      end
      if (shadow_samples != '0) begin
        resets_with_samples++;
      end
      shadow_load <= 1'b0;
      shadow_coef <= '0;
      shadow_samples <= '0;
    end else begin
      shadow_load <= next_load;
      shadow_coef <= coef_word[COEF_W-1 -: MULT_COEF_W];
      shadow_samples <= {sample_word[16 +: SAMPLE_W], sample_word[SAMPLE_W-1:0]};
    end
  end

  always @(posedge clk) begin
    if (rst_n && enable_latched) begin
      edges++;
    end
    if (rst_n && !enable_latched) begin
      skipped_edges++;
    end
  end

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  // Asserted 1.2 to 8.2 ns after an edge and held for 1 to 40 ns, so that
  // neither end of the reset meets an edge, an input change or a comparison.
  initial begin
    rst_n = 1'b0;
    #23;
    rst_n = 1'b1;
    forever begin
      int wait_cycles;
      int assert_at;
      int hold;
      wait_cycles = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 30) : $urandom_range(200, 4000);
      repeat (wait_cycles) @(posedge clk);
      assert_at = $urandom_range(1, 8);
      #(assert_at + 0.2);
      rst_n = 1'b0;
      resets++;
      if (in_pass) begin
        resets_in_pass++;
      end
      hold = $urandom_range(1, 40);
      #hold;
      rst_n = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    int extreme_share;
    int planned;
    step_t step;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);

    checks = 0;
    errors = 0;
    edges = 0;
    skipped_edges = 0;
    resets = 0;
    resets_in_pass = 0;
    passes = 0;
    nonzero = 0;
    extremes = 0;
    state_checks = 0;
    state_errors = 0;
    resets_loading = 0;
    resets_with_coef = 0;
    resets_with_samples = 0;
    in_pass = 1'b0;
    enable = 1'b0;
    sample_word = '0;
    coef_word = '0;
    next_load = 1'b0;
    next_index = '0;
    window_load = 1'b0;
    window_shift = 1'b0;
    window_odd = 1'b0;

    planned = 0;
    while (planned < CYCLES) begin
      bit pass_segment;
      plan.delete();
      pass_segment = $urandom_range(0, 2) != 0;
      if (!pass_segment) begin
        plan_random($urandom_range(200, 3000));
      end else begin
        int count;
        count = $urandom_range(1, 12);
        plan_passes(count);
        passes += count;
      end
      extreme_share = ($urandom_range(0, 3) == 0) ? 90 : 15;

      // Drive each cycle's step just after the edge, as registers would
      foreach (plan[index]) begin
        @(posedge clk);
        #1;
        step = plan[index];
        enable = step.open;
        next_load = step.next_load;
        next_index = step.next_index;
        window_load = step.window_load;
        window_shift = step.window_shift;
        window_odd = step.window_odd;
        in_pass = pass_segment && step.new_coef;
        if (step.new_sample) begin
          sample_word = pick_sample_word(extreme_share);
        end
        if (step.new_coef) begin
          coef_word = pick_coef_word(extreme_share);
        end
      end
      planned += plan.size();
    end

    // Drain with the gate open
    enable = 1'b1;
    repeat (4) @(posedge clk);
    #2;

    $display("FIGURE checks %0d", checks);
    $display("FIGURE edges %0d", edges);
    $display("FIGURE skipped_edges %0d", skipped_edges);
    $display("FIGURE resets %0d", resets);
    $display("FIGURE resets_in_pass %0d", resets_in_pass);
    $display("FIGURE passes %0d", passes);
    $display("FIGURE nonzero_products %0d", nonzero);
    $display("FIGURE largest_products %0d", extremes);
    $display("FIGURE reset_state_checks %0d", state_checks);
    $display("FIGURE resets_loading %0d", resets_loading);
    $display("FIGURE resets_with_coef %0d", resets_with_coef);
    $display("FIGURE resets_with_samples %0d", resets_with_samples);

    // A run that never reached a case proves nothing about it.
    if (edges == 0 || skipped_edges == 0 || resets == 0 || resets_in_pass == 0
        || passes == 0 || nonzero == 0 || extremes == 0 || state_checks == 0
        || resets_loading == 0 || resets_with_coef == 0 || resets_with_samples == 0) begin
      $display("FAIL ffe_retime_tb: a case was never reached");
    end else if (errors == 0) begin
      $display("PASS ffe_retime_tb");
    end else begin
      $display("FAIL ffe_retime_tb: %0d mismatches, %0d of them in the state during reset", errors,
               state_errors);
    end
    $finish;
  end

endmodule
