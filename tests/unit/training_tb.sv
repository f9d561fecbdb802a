// ---------------------------------------------------------------------------
// training_tb.sv   unit testbench of training control
// ---------------------------------------------------------------------------

module training_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Clock, reset and design
  // -------------------------------------------------------------------------

  localparam int MAIN_TAP      = 32;
  localparam int LAG           = 40;
  localparam int FIELD_SAMPLES = 720;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  logic [1:0]  cfg_mode = 2'd1;
  logic [1:0]  sym_mode = 2'd1;
  logic        pass_after_halt = 1'b0;
  logic [19:0] cfg_mse_thresh = 20'h01A00;
  logic [3:0]  cfg_lock_count = 4'd2;
  logic [15:0] cfg_wdog = 16'd0;
  logic        smp_accept = 1'b0;
  logic        smp_field = 1'b0;
  logic        sym_take = 1'b0;
  logic        sym_ref_valid;
  logic        sym_ref_neg;
  logic        sym_adapt;
  logic        sym_field;
  logic        ep_valid = 1'b0;
  logic [9:0]  ep = '0;
  logic        st_lock;
  logic        st_dd_active;
  logic [3:0]  st_pass_count;
  logic [19:0] st_mse;
  logic [15:0] st_fields;

  npdfe_training dut (.*);

  // -------------------------------------------------------------------------
  // Reference levels of a field sync
  // -------------------------------------------------------------------------

  // Level at each offset from the flagged symbol: +5, -5, or 0 for none.
  int reference [704];

  task automatic build_references();
    int s [9];
    int t [6];
    int feedback;
    for (int k = 0; k < 704; k++) reference[k] = 0;

    // PN511: s[0] is output, the register shifts right, new bit enters s[8]
    s = '{0, 0, 0, 0, 0, 0, 0, 1, 0};
    for (int k = 0; k < 511; k++) begin
      reference[4 + k] = s[0] ? 5 : -5;
      feedback = s[0] ^ s[1] ^ s[3] ^ s[4] ^ s[6] ^ s[7];
      for (int i = 0; i < 8; i++) s[i] = s[i + 1];
      s[8] = feedback;
    end

    // PN63: s[5:0] = 100111, output s[0], s[0] ^ s[1] enters s[5]
    for (int copy = 0; copy < 2; copy++) begin
      t = '{1, 1, 1, 0, 0, 1};
      for (int k = 0; k < 63; k++) begin
        reference[(copy == 0 ? 515 : 641) + k] = t[0] ? 5 : -5;
        feedback = t[0] ^ t[1];
        for (int i = 0; i < 5; i++) t[i] = t[i + 1];
        t[5] = feedback;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Reference model of training control
  // -------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  int samples = 0;
  int symbols = 0;
  int pending_target = -1;
  int field_start = -1;
  longint mse_sum = 0;
  bit state_dd = 1'b0;
  logic [1:0] symbol_mode = 2'd0;
  bit after_halt = 1'b0;
  bit lock = 1'b0;
  int pass_count = 0;
  int mse = 0;
  int fields = 0;
  int watchdog = 0;
  int hits [string];

  task automatic fail(input string message);
    errors++;
    $display("training_tb: ERROR at %0t: %s", $time, message);
  endtask

  // Per symbol: offset from the field start (or -1), reference and enable.
  int current_offset = -1;
  int current_level = 0;
  bit current_reference = 1'b0;

  task automatic model_take(output bit reference_valid, output bit negative,
                            output bit adapt, output bit field);
    int n = symbols;
    field = 1'b0;
    if (pending_target >= 0 && n == pending_target) begin
      field_start = n;
      pending_target = -1;
      mse_sum = 0;
      field = 1'b1;
    end
    current_offset = -1;
    if (field_start >= 0 && n - field_start <= 703) current_offset = n - field_start;
    current_level = (current_offset >= 0) ? reference[current_offset] : 0;
    reference_valid = current_level != 0;
    negative = current_level < 0;
    current_reference = reference_valid;
    if (sym_mode != symbol_mode || after_halt) begin
      if (state_dd && sym_mode == symbol_mode) hits["training after a halt"]++;
      state_dd = 1'b0;
    end
    symbol_mode = sym_mode;
    after_halt = 1'b0;
    case (sym_mode)
      2'd1: adapt = state_dd || reference_valid;
      2'd2: adapt = 1'b1;
      default: adapt = 1'b0;
    endcase
    symbols++;
  endtask

  task automatic model_error(input int error);
    if (current_reference) mse_sum += error * error;
    if (current_offset == 703 && cfg_mode == 2'd0) hits["test in halt"]++;
    if (current_offset == 703) begin
      mse = int'(mse_sum >> 8);
      fields = (fields + 1) % 65536;
      hits["test"]++;
      if (mse < int'(cfg_mse_thresh)) begin
        pass_count = (pass_count < 15) ? pass_count + 1 : 15;
        if (pass_count >= ((cfg_lock_count == 0) ? 1 : int'(cfg_lock_count))) begin
          lock = 1'b1;
          if (symbol_mode == 2'd1) state_dd = 1'b1;
        end
        hits["pass"]++;
      end else begin
        pass_count = 0;
        lock = 1'b0;
        state_dd = 1'b0;
        hits["fail"]++;
      end
      field_start = -1;
    end
  endtask

  // Model events at the clock edge in the order of the design: sample
  // count and flag, the MSE test three edges after ep_valid, a mode change,
  // then the watchdog, which restarts on an accepted flag and stops in halt.
  int pending_error = 0;
  int error_countdown = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (pass_after_halt) after_halt = 1'b1;
      if (smp_accept && smp_field) pending_target = samples + MAIN_TAP;
      if (smp_accept) samples++;
      if (error_countdown > 0) begin
        error_countdown--;
        if (error_countdown == 0) model_error(pending_error);
      end
      if (smp_accept && smp_field) begin
        watchdog = 0;
      end else if (cfg_mode != 2'd0) begin
        if (cfg_wdog != 0 && watchdog >= 4096 * int'(cfg_wdog)) begin
          watchdog = 0;
          lock = 1'b0;
          pass_count = 0;
          state_dd = 1'b0;
          hits["watchdog"]++;
        end else begin
          watchdog++;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  bit expected_reference;
  bit expected_negative;
  bit expected_adapt;
  bit expected_field;

  task automatic check_status(input string where);
    if ($isunknown({sym_ref_valid, sym_ref_neg, sym_adapt, sym_field, st_lock, st_dd_active,
                    st_pass_count, st_mse, st_fields}))
      fail($sformatf("%s: unknown value on an output", where));
    if (st_lock != lock) fail($sformatf("%s: lock %0b, expected %0b", where, st_lock, lock));
    if (int'(st_pass_count) != pass_count)
      fail($sformatf("%s: pass count %0d, expected %0d", where, st_pass_count, pass_count));
    if (int'(st_mse) != mse) fail($sformatf("%s: MSE %0d, expected %0d", where, st_mse, mse));
    if (int'(st_fields) != fields)
      fail($sformatf("%s: fields %0d, expected %0d", where, st_fields, fields));
    if (st_dd_active != (cfg_mode == 2'd2 || (cfg_mode == 2'd1 && state_dd)))
      fail($sformatf("%s: DD_ACTIVE %0b", where, st_dd_active));
    checks++;
  endtask

  task automatic check_symbol();
    if (sym_ref_valid != expected_reference || (expected_reference && sym_ref_neg != expected_negative))
      fail($sformatf("symbol %0d (offset %0d): reference %0b/%0b, expected %0b/%0b", symbols - 1,
                     current_offset, sym_ref_valid, sym_ref_neg, expected_reference,
                     expected_negative));
    if (sym_adapt != expected_adapt)
      fail($sformatf("symbol %0d (offset %0d): adapt %0b, expected %0b", symbols - 1,
                     current_offset, sym_adapt, expected_adapt));
    if (sym_field != expected_field)
      fail($sformatf("symbol %0d: field flag %0b, expected %0b", symbols - 1, sym_field,
                     expected_field));
    if (expected_field) hits["field flag"]++;
    if (expected_adapt && !expected_reference && sym_mode == 2'd1) hits["decision-directed in train"]++;
    checks++;
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  int flag_samples [$];
  int error_size = 10;

  // Stimulus changes at the falling edge, the design and model take it at
  // the rising edge.
  task automatic accept_sample();
    bit flag = 1'b0;
    if (flag_samples.size() != 0 && flag_samples[0] == samples) begin
      flag = 1'b1;
      void'(flag_samples.pop_front());
    end
    smp_accept = 1'b1;
    smp_field = flag;
    @(negedge clk);
    smp_accept = 1'b0;
    smp_field = 1'b0;
  endtask

  task automatic take_symbol();
    int error;
    check_status("before take");
    model_take(expected_reference, expected_negative, expected_adapt, expected_field);
    sym_take = 1'b1;
    @(negedge clk);
    sym_take = 1'b0;
    check_symbol();
    repeat (2) @(negedge clk);
    error = int'($urandom_range(0, 2 * error_size)) - error_size;
    if (error > 511) error = 511;
    if (error < -512) error = -512;
    ep_valid = 1'b1;
    ep = 10'(error);
    pending_error = error;
    error_countdown = 3;
    @(negedge clk);
    ep_valid = 1'b0;
    ep = 10'($urandom);
    repeat (4) @(negedge clk);
    check_status("after test");
  endtask

  // Samples one in 12 cycles, symbols LAG behind them.
  task automatic run_symbols(input int count);
    int last = symbols + count;
    while (symbols < last) begin
      fork
        accept_sample();
      join_none
      if (symbols + LAG < samples) begin
        take_symbol();
        repeat (4 + $urandom_range(0, 2)) @(negedge clk);
      end else begin
        repeat (12) @(negedge clk);
      end
    end
  endtask

  // Returns the symbol of the last test of the planned fields.
  function automatic int plan_fields(input int count);
    int first = samples + 20;
    for (int k = 0; k < count; k++) flag_samples.push_back(first + k * FIELD_SAMPLES);
    return first + (count - 1) * FIELD_SAMPLES + MAIN_TAP + 703;
  endfunction

  task automatic run_fields(input int count, input int size);
    int last_test;
    error_size = size;
    last_test = plan_fields(count);
    run_symbols(last_test + 1 - symbols);
  endtask

  // Symbols carry the mode of their block's pass. No pass starts in halt,
  // so symbols taken in halt keep the mode that was in force before it.
  task automatic change_mode(input logic [1:0] mode);
    cfg_mode = mode;
    if (mode != 2'd0) sym_mode = mode;
    @(negedge clk);
    @(negedge clk);
  endtask

  // The mode in force is halt for a while, then the first pass after the
  // halt is marked as the sequencer does when it starts.
  task automatic halt_between_blocks(input logic [1:0] mode);
    change_mode(2'd0);
    repeat (30) @(negedge clk);
    change_mode(mode);
    pass_after_halt = 1'b1;
    @(negedge clk);
    pass_after_halt = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  task automatic expect_lock(input bit value, input string where);
    if (lock != value) fail($sformatf("%s: the model has lock %0b", where, lock));
    if (st_lock != value) fail($sformatf("%s: lock %0b, expected %0b", where, st_lock, value));
  endtask

  // First bits of both sequences as printed in ATSC A/53 Part 2, 5.3.2.
  localparam logic [15:0] PN511_START = 16'b0000000101111111;
  localparam logic [11:0] PN63_START = 12'b111001001011;

  task automatic check_sequence_starts();
    for (int k = 0; k < 16; k++) begin
      if ((reference[4 + k] > 0) != PN511_START[15 - k]) fail($sformatf("PN511 bit %0d", k));
    end
    for (int k = 0; k < 12; k++) begin
      if ((reference[515 + k] > 0) != PN63_START[11 - k]) fail($sformatf("PN63 bit %0d", k));
      if ((reference[641 + k] > 0) != PN63_START[11 - k]) fail($sformatf("third PN63 bit %0d", k));
    end
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_references();
    check_sequence_starts();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // two good fields lock and switch to decisions, a bad one drops lock
    run_fields(1, 12);
    expect_lock(1'b0, "first good field");
    run_fields(1, 12);
    expect_lock(1'b1, "second good field");
    run_fields(1, 300);
    expect_lock(1'b0, "bad field");

    // LOCK_COUNT 0 counts as 1
    cfg_lock_count = 4'd0;
    run_fields(1, 20);
    expect_lock(1'b1, "LOCK_COUNT 0");

    // a halt between two blocks of mode train returns to training at the
    // next symbol, and keeps lock, the count and the open field
    begin
      int last_test;
      last_test = plan_fields(1);
      run_symbols(last_test - 300 - symbols);
      if (!state_dd || st_pass_count == 0) fail("not decision-directed before the halt");
      halt_between_blocks(2'd1);
      if (!st_dd_active) fail("adaptation state changed before the first symbol after the halt");
      run_symbols(1);
      if (st_dd_active) fail("still decision-directed after the first symbol after the halt");
      run_symbols(last_test + 1 - symbols);
      expect_lock(1'b1, "field across a halt");
    end

    // decision-directed, then train again from the training state
    change_mode(2'd2);
    run_fields(1, 20);
    change_mode(2'd1);
    run_fields(1, 40);

    // freeze: nothing adapts, tests go on
    change_mode(2'd3);
    run_fields(1, 300);
    expect_lock(1'b0, "freeze, bad field");
    change_mode(2'd1);

    // a second flag before the first is reached replaces it
    flag_samples.push_back(samples + 30);
    flag_samples.push_back(samples + 40);
    run_symbols(FIELD_SAMPLES + 80);

    // count saturates at 15, lock only at the fifteenth pass
    cfg_lock_count = 4'd15;
    run_fields(14, 8);
    expect_lock(1'b0, "fourteen passes");
    run_fields(3, 8);
    expect_lock(1'b1, "seventeen passes");

    // watchdog shorter than the field period fires between flags
    cfg_lock_count = 4'd1;
    cfg_wdog = 16'd1;
    run_fields(3, 8);
    cfg_wdog = 16'd3;
    run_fields(2, 8);
    expect_lock(1'b1, "watchdog longer than the field period");

    // halt: symbols of earlier passes keep their references and test
    change_mode(2'd0);
    run_fields(1, 8);
    expect_lock(1'b1, "good field in halt");

    // no flags: the watchdog stops in halt and fires in train
    run_symbols(3000);
    expect_lock(1'b1, "halt without flags");
    change_mode(2'd1);
    run_symbols(1200);
    expect_lock(1'b0, "train without flags");

    // reset in the middle of a field
    cfg_wdog = 16'd0;
    cfg_lock_count = 4'd1;
    void'(plan_fields(1));
    run_symbols(300);
    #1;
    rst_n = 1'b0;
    samples = 0;
    error_countdown = 0;
    watchdog = 0;
    symbols = 0;
    pending_target = -1;
    field_start = -1;
    flag_samples.delete();
    mse_sum = 0;
    state_dd = 1'b0;
    symbol_mode = 2'd0;
    lock = 1'b0;
    pass_count = 0;
    mse = 0;
    fields = 0;
    repeat (2) @(negedge clk);
    check_status("in reset");
    if (sym_ref_valid || sym_adapt || sym_field) fail("symbol information in reset");
    rst_n = 1'b1;
    @(negedge clk);
    run_fields(2, 8);
    expect_lock(1'b1, "after reset");

    foreach (hits[name]) $display("training_tb: %-28s %0d", name, hits[name]);
    if (hits.size() != 8) fail("a test outcome or flag case was never reached");
    $display("training_tb: %0d symbols, %0d checks, %0d errors", symbols, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("training_tb: ERROR: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
