// ---------------------------------------------------------------------------
// ffe_tb.sv   unit test of the FFE tap bank
// ---------------------------------------------------------------------------

module ffe_tb;
  import npdfe_pkg::*;

  logic                               clk;
  logic                               rst_n;
  logic [WORD_W-1:0]                  sample_word;
  logic                               next_load;
  logic [WORD_INDEX_W-1:0]            next_index;
  logic                               window_load;
  logic                               window_shift;
  logic                               window_odd;
  logic [WORD_W-1:0]                  coef_word;
  logic [LANES-1:0][PROD_W-1:0]       product;

  npdfe_ffe_bank dut (
    .clk          (clk),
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

  // Reference registers
  logic signed [SAMPLE_W-1:0]    ref_next [LANES];
  logic signed [SAMPLE_W-1:0]    ref_window [LANES];
  logic signed [SAMPLE_W-1:0]    ref_held;
  logic signed [MULT_COEF_W-1:0] ref_coef;
  logic signed [PROD_W-1:0]      expected [3][LANES];
  int                            checks;
  int                            errors;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [SAMPLE_W-1:0] pick_sample(input int mode);
    case (mode)
      0: return 10'h200;
      1: return 10'h1FF;
      default: return SAMPLE_W'($urandom);
    endcase
  endfunction

  function automatic logic [MULT_COEF_W-1:0] pick_coef(input int mode);
    case (mode)
      0: return 14'h2000;
      1: return 14'h1FFF;
      default: return MULT_COEF_W'($urandom);
    endcase
  endfunction

  // Reference model, updated on the same edges as the design
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        expected[2][lane] <= expected[1][lane];
        expected[1][lane] <= PROD_W'(ref_window[lane] * ref_coef);
      end
      if (next_load) begin
        ref_next[2 * next_index] <= sample_word[SAMPLE_W-1:0];
        ref_next[2 * next_index + 1] <= sample_word[16 +: SAMPLE_W];
      end
      if (window_shift && window_odd) begin
        ref_held <= sample_word[SAMPLE_W-1:0];
      end
      if (window_load) begin
        ref_window <= ref_next;
      end else if (window_shift) begin
        for (int lane = LANES - 1; lane > 0; lane--) begin
          ref_window[lane] <= ref_window[lane - 1];
        end
        ref_window[0] <= window_odd ? sample_word[16 +: SAMPLE_W] : ref_held;
      end
      ref_coef <= coef_word[COEF_W-1 -: MULT_COEF_W];
    end
  end

  task automatic compare(input int cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      checks++;
      if (product[lane] !== expected[2][lane]) begin
        errors++;
        if (errors < 10) begin
          $display("cycle %0d lane %0d: product %h, expected %h", cycle, lane, product[lane], expected[2][lane]);
        end
      end
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    rst_n = 1'b0;
    sample_word = '0;
    coef_word = '0;
    next_load = 1'b0;
    next_index = '0;
    window_load = 1'b0;
    window_shift = 1'b0;
    window_odd = 1'b0;
    ref_held = '0;
    ref_coef = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ref_next[lane] = '0;
      ref_window[lane] = '0;
      for (int stage = 0; stage < 3; stage++) begin
        expected[stage][lane] = '0;
      end
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clk);
      if (cycle > 4) begin
        compare(cycle);
      end
      sample_word = {6'd0, pick_sample($urandom_range(0, 7)), 6'd0, pick_sample($urandom_range(0, 7))};
      coef_word = {8'd0, pick_coef($urandom_range(0, 7)), 10'(($urandom))};
      next_load = ($urandom_range(0, 3) == 0);
      next_index = WORD_INDEX_W'($urandom_range(0, BLOCK_WORDS - 1));
      window_load = ($urandom_range(0, 15) == 0);
      window_shift = ($urandom_range(0, 3) != 0);
      window_odd = $urandom_range(0, 1) == 1;
    end

    $display("FIGURE checks %0d", checks);
    if (errors == 0) begin
      $display("PASS ffe_tb");
    end else begin
      $display("FAIL ffe_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
