// ---------------------------------------------------------------------------
// sequencer_reset_tb.sv   predictor tap write against rst_n
// ---------------------------------------------------------------------------

module sequencer_reset_tb
  import npdfe_pkg::*;
;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 3.75ns;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    h_run = 1'b0;
  logic [1:0]              cfg_mode = MODE_HALT;
  logic                    cfg_mode_change = 1'b0;
  logic [MU_F_W-1:0]       cfg_mu_f = '0;
  logic                    fill_active = 1'b0;
  logic [ADDR_W-1:0]       fill_addr = '0;
  logic                    block_accepted = 1'b0;
  logic                    block_stored = 1'b0;
  logic                    pass_start;
  logic [1:0]              pass_mode;
  logic                    pass_after_halt;
  logic                    dly_read;
  logic [ADDR_W-1:0]       read_addr_f0;
  logic [ADDR_W-1:0]       read_addr_f1;
  logic [ADDR_W-1:0]       read_addr_u0;
  logic [ADDR_W-1:0]       read_addr_u1;
  logic                    next_load;
  logic [WORD_INDEX_W-1:0] next_index;
  logic                    window_load;
  logic                    window_shift;
  logic                    window_odd;
  logic [1:0]              coef_men;
  logic [ADDR_W-1:0]       coef_addr;
  logic [WORD_W-1:0]       coef_word0 = '0;
  logic [WORD_W-1:0]       coef_word1 = '0;
  logic                    coef_apply;
  logic [ADDR_W-1:0]       coef_index;
  logic [LANES-1:0]        sign_adapt;
  logic [LANES-1:0]        sign_neg;
  logic [MU_F_W-1:0]       update_mu_f;
  logic [1:0]              host_write;
  logic [ADDR_W-1:0]       host_addr;
  logic [COEF_W-1:0]       host_data0;
  logic [COEF_W-1:0]       host_data1;
  logic                    acc_valid;
  logic                    acc_first;
  logic                    acc_last;
  logic                    acc_hold = 1'b0;
  logic                    sym_valid = 1'b0;
  logic                    sym_take = 1'b0;
  logic                    err_valid = 1'b0;
  logic                    err_sign = 1'b0;
  logic                    err_adapt = 1'b0;
  logic                    pred_busy = 1'b0;
  logic [3:0]              ptap_addr;
  logic                    ptap_we;
  logic [PTAP_W-1:0]       ptap_wdata;
  logic [PTAP_W-1:0]       ptap_rdata = '0;
  logic                    tap_start = 1'b0;
  logic                    tap_write = 1'b0;
  logic [1:0]              tap_sel = '0;
  logic [ADDR_W-1:0]       tap_addr = '0;
  logic [COEF_W-1:0]       tap_wdata = '0;
  logic                    tap_done;
  logic                    tap_error;
  logic [COEF_W-1:0]       tap_rdata;
  logic                    cg_bank0;
  logic                    cg_bank1;
  logic                    cg_update0;
  logic                    cg_update1;
  logic                    cg_acc;
  logic                    cg_pred;
  logic                    st_halted;

  always #(CLK_HALF) clk = !clk;

  npdfe_sequencer u_sequencer (.*);

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  int errors = 0;

  task automatic expect_low(input string name, input logic value, input string when);
    if (value !== 1'b0) begin
      $display("ERROR %0.2f ns: %s is %b %s", $realtime, name, value, when);
      errors++;
    end
  endtask

  // Every output of the tap access at its reset value
  task automatic expect_reset(input string when);
    expect_low("ptap_we", ptap_we, when);
    expect_low("tap_done", tap_done, when);
    expect_low("tap_error", tap_error, when);
    expect_low("cg_pred", cg_pred, when);
    if (host_write !== '0) begin
      $display("ERROR %0.2f ns: host_write is %b %s", $realtime, host_write, when);
      errors++;
    end
  endtask

  // Tap write request, as the crossing unit gives it, between clk edges
  task automatic request_write(input logic [3:0] word, input logic [PTAP_W-1:0] value);
    @(negedge clk);
    tap_start = 1'b1;
    tap_write = 1'b1;
    tap_sel = 2'd2;
    tap_addr = ADDR_W'(word);
    tap_wdata = COEF_W'(signed'(value));
    @(negedge clk);
    tap_start = 1'b0;
    tap_write = 1'b0;
  endtask

  // Edge at which the write enable rises, within a bound
  task automatic wait_write(input string label);
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(posedge clk);
      #1ns;
      if (ptap_we === 1'b1) begin
        return;
      end
    end
    $display("ERROR %0.2f ns: no predictor tap write %s", $realtime, label);
    errors++;
  endtask

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1ns;
    h_run = 1'b1;
  endtask

  task automatic wait_halted();
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge clk);
      #1ns;
      if (st_halted === 1'b1) begin
        return;
      end
    end
    $display("ERROR %0.2f ns: HALTED not reached", $realtime);
    errors++;
  endtask

  // -------------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------------

  initial begin
    // Reset from power-up
    repeat (3) @(posedge clk);
    #1ns;
    expect_reset("during the first reset");
    release_reset();
    wait_halted();

    // Ordinary write: a one-cycle pulse with its word and data
    request_write(4'd5, 16'h1234);
    wait_write("for tap 5");
    if (ptap_addr !== 4'd5 || ptap_wdata !== 16'h1234 || tap_done !== 1'b1) begin
      $display("ERROR %0.2f ns: write of tap 5 gives word %0d, data %h, done %b",
               $realtime, ptap_addr, ptap_wdata, tap_done);
      errors++;
    end
    @(posedge clk);
    #1ns;
    expect_low("ptap_we", ptap_we, "in the cycle after a write");

    // rst_n asserted 2 ns after the edge that raised the write enable. The
    // enable must fall with the assertion, before the next edge, and stay
    // low until a new write after the release.
    request_write(4'd9, 16'hbeef);
    wait_write("for tap 9");
    #1ns;
    rst_n = 1'b0;
    #0.1ns;
    expect_reset("0.1 ns after the assertion of rst_n");
    @(negedge clk);
    expect_reset("before the first edge in reset");
    repeat (3) begin
      @(posedge clk);
      #1ns;
      expect_reset("in reset");
    end
    release_reset();
    expect_reset("after the release");

    // Access in the first cycle after the reset ends
    wait_halted();
    request_write(4'd15, 16'h8001);
    wait_write("after the reset");
    if (ptap_addr !== 4'd15 || ptap_wdata !== 16'h8001) begin
      $display("ERROR %0.2f ns: write after the reset gives word %0d, data %h",
               $realtime, ptap_addr, ptap_wdata);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5us;
    $display("ERROR %0.2f ns: time-out", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
