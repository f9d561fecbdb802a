// ---------------------------------------------------------------------------
// update_tb.sv   unit test of the tap update
// ---------------------------------------------------------------------------

module update_tb;
  import npdfe_pkg::*;

  logic                        clk;
  logic                        rst_n;
  logic [WORD_W-1:0]           sample_word;
  logic                        next_load;
  logic [WORD_INDEX_W-1:0]     next_index;
  logic                        window_load;
  logic                        window_shift;
  logic                        window_odd;
  logic [LANES-1:0]            sign_adapt;
  logic [LANES-1:0]            sign_neg;
  logic [MU_F_W-1:0]           mu_f;
  logic [WORD_W-1:0]           coef_word;
  logic                        coef_apply;
  logic [ADDR_W-1:0]           coef_index;
  logic                        host_write;
  logic [ADDR_W-1:0]           host_addr;
  logic [COEF_W-1:0]           host_data;
  logic                        b_men;
  logic [ADDR_W-1:0]           b_addr;
  logic [WORD_W-1:0]           b_wdata;

  npdfe_tap_update dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_word  (sample_word),
    .next_load    (next_load),
    .next_index   (next_index),
    .window_load  (window_load),
    .window_shift (window_shift),
    .window_odd   (window_odd),
    .sign_adapt   (sign_adapt),
    .sign_neg     (sign_neg),
    .mu_f         (mu_f),
    .coef_word    (coef_word),
    .coef_apply   (coef_apply),
    .coef_index   (coef_index),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_data    (host_data),
    .b_men        (b_men),
    .b_addr       (b_addr),
    .b_wdata      (b_wdata)
  );

  // Reference registers
  logic signed [SAMPLE_W-1:0]  ref_next [LANES];
  logic signed [SAMPLE_W-1:0]  ref_window [LANES];
  logic signed [SAMPLE_W-1:0]  ref_held;
  int                          ref_gradient;
  int                          ref_step;
  int                          ref_coef [3];
  logic                        ref_apply [4];
  logic [ADDR_W-1:0]           ref_index [4];
  int                          ref_data;
  int                          checks;
  int                          errors;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic int saturate_24(input longint value);
    if (value > 64'sd8388607) begin
      return 8388607;
    end
    if (value < -64'sd8388608) begin
      return -8388608;
    end
    return int'(value);
  endfunction

  function automatic logic [SAMPLE_W-1:0] pick_sample();
    case ($urandom_range(0, 5))
      0: return 10'h200;
      1: return 10'h1FF;
      default: return SAMPLE_W'($urandom);
    endcase
  endfunction

  function automatic logic [COEF_W-1:0] pick_coef();
    case ($urandom_range(0, 5))
      0: return 24'h7FFF00;
      1: return 24'h800100;
      default: return COEF_W'($urandom);
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      int total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sign_adapt[lane]) begin
          total += sign_neg[lane] ? -int'(ref_window[lane]) : int'(ref_window[lane]);
        end
      end
      ref_gradient <= total;
      ref_step <= ref_gradient <<< mu_f;
      ref_data <= saturate_24(longint'(ref_coef[2]) - longint'(ref_step));
      ref_coef[0] <= int'(signed'(coef_word[COEF_W-1:0]));
      ref_coef[1] <= ref_coef[0];
      ref_coef[2] <= ref_coef[1];
      ref_apply[0] <= coef_apply;
      ref_index[0] <= coef_index;
      for (int stage = 1; stage < 4; stage++) begin
        ref_apply[stage] <= ref_apply[stage - 1];
        ref_index[stage] <= ref_index[stage - 1];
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
    end
  end

  task automatic compare(input int cycle);
    logic                expected_men;
    logic [ADDR_W-1:0]   expected_addr;
    logic [COEF_W-1:0]   expected_data;
    expected_men = ref_apply[3] || host_write;
    expected_addr = ref_apply[3] ? ref_index[3] : host_addr;
    expected_data = ref_apply[3] ? COEF_W'(ref_data) : host_data;
    checks++;
    if (b_men !== expected_men || (b_men && (b_addr !== expected_addr || b_wdata !== WORD_W'(expected_data)))) begin
      errors++;
      if (errors < 10) begin
        $display("cycle %0d: port B %b %h %h, expected %b %h %h", cycle, b_men, b_addr, b_wdata, expected_men, expected_addr, expected_data);
      end
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    rst_n = 1'b0;
    sample_word = '0;
    next_load = 1'b0;
    next_index = '0;
    window_load = 1'b0;
    window_shift = 1'b0;
    window_odd = 1'b0;
    sign_adapt = '0;
    sign_neg = '0;
    mu_f = '0;
    coef_word = '0;
    coef_apply = 1'b0;
    coef_index = '0;
    host_write = 1'b0;
    host_addr = '0;
    host_data = '0;
    ref_held = '0;
    ref_gradient = 0;
    ref_step = 0;
    ref_data = 0;
    for (int stage = 0; stage < 4; stage++) begin
      ref_apply[stage] = 1'b0;
      ref_index[stage] = '0;
    end
    for (int stage = 0; stage < 3; stage++) begin
      ref_coef[stage] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ref_next[lane] = '0;
      ref_window[lane] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < 100000; cycle++) begin
      @(negedge clk);
      compare(cycle);
      sample_word = {6'd0, pick_sample(), 6'd0, pick_sample()};
      next_load = ($urandom_range(0, 3) == 0);
      next_index = WORD_INDEX_W'($urandom_range(0, BLOCK_WORDS - 1));
      window_load = ($urandom_range(0, 15) == 0);
      window_shift = ($urandom_range(0, 3) != 0);
      window_odd = $urandom_range(0, 1) == 1;
      if ($urandom_range(0, 31) == 0) begin
        sign_adapt = LANES'($urandom);
        sign_neg = LANES'($urandom);
        mu_f = MU_F_W'($urandom);
      end
      if ($urandom_range(0, 63) == 0) begin
        sign_adapt = '1;
        sign_neg = $urandom_range(0, 1) == 1 ? '1 : '0;
        mu_f = 3'd7;
      end
      coef_word = {8'd0, pick_coef()};
      coef_apply = $urandom_range(0, 1) == 1;
      coef_index = ADDR_W'($urandom);
      host_write = !ref_apply[3] && ($urandom_range(0, 3) == 0);
      host_addr = ADDR_W'($urandom);
      host_data = COEF_W'($urandom);
    end

    $display("FIGURE checks %0d", checks);
    if (errors == 0) begin
      $display("PASS update_tb");
    end else begin
      $display("FAIL update_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
