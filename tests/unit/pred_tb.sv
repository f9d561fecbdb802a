// ---------------------------------------------------------------------------
// pred_tb.sv   unit testbench of the noise predictor
// ---------------------------------------------------------------------------

module pred_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Clock, reset and design
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  logic [3:0]  cfg_mu_p = 4'd6;
  logic        sym_valid = 1'b0;
  logic [11:0] sym_y = '0;
  logic        sym_take;
  logic        sym_ref_valid = 1'b0;
  logic        sym_ref_neg = 1'b0;
  logic        sym_adapt = 1'b0;
  logic        sym_field = 1'b0;
  logic        ep_valid;
  logic [9:0]  ep;
  logic        err_valid;
  logic        err_sign;
  logic        err_adapt;
  logic        q_room = 1'b1;
  logic        q_push;
  logic [15:0] q_data;
  logic        pred_busy;
  logic [3:0]  ptap_addr = '0;
  logic        ptap_we = 1'b0;
  logic [15:0] ptap_wdata = '0;
  logic [15:0] ptap_rdata;

  npdfe_predictor dut (.*);

  // -------------------------------------------------------------------------
  // Number formats
  // -------------------------------------------------------------------------

  function automatic longint clip(input longint value, input int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint floor_divide(input longint value, input longint divisor);
    if (value >= 0) return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int to_signed(input logic [31:0] bits, input int width);
    longint value = longint'(bits & ((64'd1 << width) - 1));
    if (value >= (64'sd1 <<< (width - 1))) value = value - (64'sd1 <<< width);
    return int'(value);
  endfunction

  // -------------------------------------------------------------------------
  // Reference state
  // -------------------------------------------------------------------------

  int taps [1:16];
  int residuals [$];
  int error_last = 0;
  bit adapt_last = 1'b0;
  int symbols = 0;
  int symbols_total = 0;
  int refreshes = 0;
  int cycle_count = 0;
  int take_cycle [$];
  int errors = 0;
  int checks = 0;
  int products_seen = 0;
  int hits [string];

  typedef struct {
    int soft_value;
    int decision;
    int residual;
    int error;
    bit sign;
    bit adapt;
    bit field;
  } result_t;

  result_t expected_queue [$];

  // Expected products of each slot cycle as (wide, narrow) pairs
  int pair_wide [12][3];
  int pair_narrow [12][3];
  int pair_count [12];
  int taps_after [1:16];
  int since_take = 100;
  int refresh_since = 100;
  bit refresh_pending = 1'b0;

  function automatic int residual_at(input int index);
    if (index < 0) return 0;
    return residuals[index];
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("pred_tb: ERROR at %0t: %s", $time, message);
  endtask

  // -------------------------------------------------------------------------
  // Symbol in its slot, computed from the formulas
  // -------------------------------------------------------------------------

  task automatic process_symbol(input int y, input bit reference, input bit negative,
                                input bit adapt, input bit field, input int mu);
    longint total = 0;
    int n = symbols;
    int prediction;
    int soft_value;
    int decision;
    int level;
    int target;
    result_t result;

    for (int i = 1; i <= 16; i++) total += longint'(taps[i]) * residual_at(n - i);
    prediction = int'(clip(round_shift(total, 14), 12));
    soft_value = int'(clip(y - prediction, 12));
    if (prediction != round_shift(total, 14)) hits["prediction limited"]++;
    if (soft_value != y - prediction) hits["soft value limited"]++;
    if (prediction != 0) hits["prediction not zero"]++;
    decision = int'(2 * floor_divide(soft_value, 128) + 1);
    if (decision > 7) decision = 7;
    if (decision < -7) decision = -7;
    level = reference ? (negative ? -5 : 5) : decision;
    target = 64 * level;

    result.soft_value = soft_value;
    result.decision = decision;
    result.residual = int'(clip(y - target, 10));
    result.error = int'(clip(soft_value - target, 10));
    result.sign = (y - target) < 0;
    if (result.residual != y - target) hits["residual limited"]++;
    if (result.error != soft_value - target) hits["error limited"]++;
    if (reference) hits["reference"]++;
    result.adapt = adapt;
    result.field = field;
    expected_queue.push_back(result);

    // products of the table
    for (int c = 0; c < 12; c++) pair_count[c] = 0;
    pair_wide[0][0] = taps[1];
    pair_narrow[0][0] = residual_at(n - 1);
    pair_count[0] = 1;
    for (int i = 1; i <= 16; i++) begin
      int c = i / 3;
      pair_wide[c][pair_count[c]] = error_last;
      pair_narrow[c][pair_count[c]] = residual_at(n - 1 - i);
      pair_count[c]++;
    end

    // update with the previous error
    if (adapt_last) begin
      for (int i = 1; i <= 16; i++) begin
        longint step = round_shift(longint'(error_last) * residual_at(n - 1 - i), mu);
        if (taps[i] + step != clip(taps[i] + step, 16)) hits["tap limited"]++;
        taps[i] = int'(clip(taps[i] + step, 16));
      end
    end
    for (int i = 1; i <= 16; i++) taps_after[i] = taps[i];

    residuals.push_back(result.residual);
    error_last = result.error;
    adapt_last = adapt;
    symbols++;
    symbols_total++;
    fill_older_products(7);
  endtask

  // Older products of the next symbol, in cycles first to first + 4.
  task automatic fill_older_products(input int first);
    for (int c = first; c < first + 5; c++) pair_count[c] = 0;
    for (int i = 2; i <= 16; i++) begin
      int c = first + (i - 2) / 3;
      pair_wide[c][pair_count[c]] = taps[i];
      pair_narrow[c][pair_count[c]] = residual_at(symbols - i);
      pair_count[c]++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Checks in the middle of every cycle
  // -------------------------------------------------------------------------

  bit ref_now;
  bit neg_now;
  bit adapt_now;
  bit field_now;
  bit take_seen;
  int slot_cycle_now;

  task automatic check_products(input int cycle_index);
    int loaded = 0;
    bit used [3];
    for (int k = 0; k < 3; k++) used[k] = 1'b0;
    for (int j = 0; j < 3; j++) begin
      if (dut.product_load[j]) begin
        int wide = to_signed(32'(dut.wide_operand[j]), 16);
        int narrow = to_signed(32'(dut.narrow_operand[j]), 10);
        bit found = 1'b0;
        loaded++;
        if (cycle_index >= 0) begin
          for (int k = 0; k < pair_count[cycle_index]; k++) begin
            if (!found && !used[k] && pair_wide[cycle_index][k] == wide
                && pair_narrow[cycle_index][k] == narrow) begin
              used[k] = 1'b1;
              found = 1'b1;
            end
          end
        end
        if (!found) fail($sformatf("cycle %0d: unexpected product %0d x %0d on multiplier %0d",
                                   cycle_index, wide, narrow, j));
      end
    end
    products_seen += loaded;
    if (cycle_index >= 0 && loaded != pair_count[cycle_index])
      fail($sformatf("cycle %0d: %0d products, table has %0d", cycle_index, loaded,
                     pair_count[cycle_index]));
    if (cycle_index < 0 && loaded != 0) fail("products outside a slot");
    checks++;
  endtask

  task automatic check_taps();
    for (int k = 0; k < 16; k++) begin
      ptap_addr = 4'(k);
      #0.01;
      if (to_signed(32'(ptap_rdata), 16) != taps_after[k + 1])
        fail($sformatf("symbol %0d: tap %0d is %0d, expected %0d", symbols - 1, k + 1,
                       to_signed(32'(ptap_rdata), 16), taps_after[k + 1]));
    end
    ptap_addr = '0;
    checks++;
  endtask

  task automatic check_output();
    result_t result;
    if (!ep_valid || !err_valid) fail("q_push without ep_valid and err_valid");
    if (expected_queue.size() == 0) begin
      fail("q_push with no symbol in its slot");
      return;
    end
    result = expected_queue.pop_front();
    if (to_signed(32'(q_data[11:0]), 12) != result.soft_value)
      fail($sformatf("soft symbol %0d, expected %0d", to_signed(32'(q_data[11:0]), 12), result.soft_value));
    if (32'(q_data[14:12]) != 32'((result.decision + 7) / 2))
      fail($sformatf("decision code %0d, expected %0d", q_data[14:12], (result.decision + 7) / 2));
    if (q_data[15] != result.field) fail("field flag");
    if (to_signed(32'(ep), 10) != result.error)
      fail($sformatf("ep %0d, expected %0d", to_signed(32'(ep), 10), result.error));
    if (to_signed(32'(dut.residual_new), 10) != result.residual)
      fail($sformatf("w %0d, expected %0d", to_signed(32'(dut.residual_new), 10), result.residual));
    if (err_sign != result.sign) fail("err_sign");
    if (err_adapt != result.adapt) fail("err_adapt");
    checks++;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({sym_take, pred_busy, q_push, q_data, ep_valid, ep, err_valid, err_sign,
                      err_adapt, ptap_rdata}))
        fail("unknown value on an output");
      take_seen = sym_take;
      if (take_seen) begin
        if (since_take < 12) fail($sformatf("take %0d cycles after the last", since_take));
        if (!sym_valid || !q_room) fail("take without sym_valid and q_room");
        if (refresh_pending) fail("take before the partial sum was formed again");
        since_take = 0;
        refresh_since = 100;
        take_cycle.push_back(cycle_count);
        ref_now = ($urandom_range(0, 99) < 25);
        neg_now = $urandom_range(0, 1);
        adapt_now = ($urandom_range(0, 99) < 80);
        field_now = ($urandom_range(0, 99) < 5);
        process_symbol(to_signed(32'(sym_y), 12), ref_now, neg_now, adapt_now, field_now,
                       int'(cfg_mu_p));
      end else begin
        if (sym_valid && q_room && since_take >= 12 && !refresh_pending && refresh_since > 5)
          fail("symbol waiting with room and a free slot");
      end

      // a tap write is followed by a refresh once a symbol waits
      if (refresh_pending && sym_valid && since_take >= 12 && !take_seen) begin
        refresh_pending = 1'b0;
        refresh_since = 0;
        refreshes++;
        fill_older_products(1);
      end

      if (since_take <= 11) slot_cycle_now = since_take;
      else if (refresh_since >= 1 && refresh_since <= 5) slot_cycle_now = refresh_since;
      else slot_cycle_now = -1;
      if (since_take == 6) slot_cycle_now = 6;
      check_products(slot_cycle_now);

      if (since_take <= 12 || refresh_since <= 6) begin
        if (!pred_busy) fail("pred_busy low with work left in the slot");
      end else if (!take_seen && pred_busy && !(refresh_pending && sym_valid)) begin
        fail("pred_busy high while idle");
      end

      if (q_push) begin
        if (since_take != 3) fail($sformatf("q_push in cycle %0d", since_take));
        check_output();
      end else if (ep_valid || err_valid) begin
        fail("ep_valid or err_valid without q_push");
      end

      if (since_take == 7) check_taps();

      if (since_take < 100) since_take++;
      if (refresh_since < 100) refresh_since++;
    end
    cycle_count++;
  end

  // -------------------------------------------------------------------------
  // Training information and the symbol source
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (take_seen) begin
      #0.5;
      sym_ref_valid <= ref_now;
      sym_ref_neg <= neg_now;
      sym_adapt <= adapt_now;
      sym_field <= field_now;
    end
  end

  int noise = 0;
  int big_share = 3;

  function automatic logic [11:0] next_symbol();
    int level = 2 * int'($urandom_range(0, 7)) - 7;
    int value;
    noise = (noise * 3) / 4 + int'($urandom_range(0, 120)) - 60;
    value = 64 * level + noise;
    if (int'($urandom_range(0, 99)) < big_share) value = $urandom_range(0, 1) ? 2047 : -2048;
    return 12'(value);
  endfunction

  int valid_share = 100;
  int room_share = 100;

  always @(posedge clk) begin
    #0.5;
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else if (sym_valid && !take_seen) begin
      sym_valid <= 1'b1;
    end else if (int'($urandom_range(0, 99)) < valid_share) begin
      sym_valid <= 1'b1;
      sym_y <= next_symbol();
    end else begin
      sym_valid <= 1'b0;
    end
    q_room <= (int'($urandom_range(0, 99)) < room_share);
  end

  // -------------------------------------------------------------------------
  // Sequence of the test
  // -------------------------------------------------------------------------

  task automatic wait_symbols(input int count);
    int target = symbols + count;
    while (symbols < target) @(posedge clk);
  endtask

  task automatic measure_rate(input int count);
    int first = take_cycle.size();
    while (take_cycle.size() < first + count + 1) @(posedge clk);
    if (take_cycle[first + count] - take_cycle[first] != 12 * count)
      fail($sformatf("%0d symbols took %0d cycles, expected %0d", count,
                     take_cycle[first + count] - take_cycle[first], 12 * count));
    $display("pred_tb: %0d symbols in %0d cycles at full rate", count,
             take_cycle[first + count] - take_cycle[first]);
  endtask

  // Reset in the middle of a slot, then start again from the reset state.
  task automatic reset_in_traffic();
    wait (since_take == 4);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    for (int i = 1; i <= 16; i++) taps[i] = 0;
    for (int i = 1; i <= 16; i++) taps_after[i] = 0;
    residuals.delete();
    expected_queue.delete();
    error_last = 0;
    adapt_last = 1'b0;
    symbols = 0;
    since_take = 100;
    refresh_since = 100;
    refresh_pending = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    if (pred_busy || q_push || ep_valid || err_valid) fail("outputs active in reset");
    check_taps();
    #1;
    rst_n = 1'b1;
  endtask

  task automatic write_taps();
    wait (expected_queue.size() == 0 && since_take > 12);
    @(posedge clk);
    #0.5;
    for (int k = 0; k < 16; k++) begin
      int value = int'($urandom_range(0, 4000)) - 2000;
      if (k == 3) value = 32767;
      if (k == 9) value = -32768;
      ptap_we <= 1'b1;
      ptap_addr <= 4'(k);
      ptap_wdata <= 16'(value);
      taps[k + 1] = value;
      taps_after[k + 1] = value;
      @(posedge clk);
      #0.5;
    end
    ptap_we <= 1'b0;
    ptap_addr <= '0;
    refresh_pending = 1'b1;
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 1; i <= 16; i++) taps[i] = 0;
    for (int i = 1; i <= 16; i++) taps_after[i] = 0;

    repeat (3) @(posedge clk);
    #0.5;
    rst_n = 1'b1;

    // full rate
    valid_share = 100;
    room_share = 100;
    measure_rate(400);

    // gaps in the input and the output queue
    valid_share = 60;
    room_share = 70;
    wait_symbols(300);

    // tap preload while idle, then full rate again
    valid_share = 0;
    room_share = 100;
    write_taps();
    repeat (20) @(posedge clk);
    check_taps();
    cfg_mu_p = 4'd0;
    valid_share = 100;
    wait_symbols(200);

    // slowest adaptation, large steps into saturation
    valid_share = 0;
    repeat (30) @(posedge clk);
    cfg_mu_p = 4'd15;
    big_share = 20;
    valid_share = 100;
    room_share = 90;
    wait_symbols(200);

    valid_share = 0;
    repeat (30) @(posedge clk);
    cfg_mu_p = 4'd9;
    big_share = 1;
    write_taps();
    valid_share = 80;
    room_share = 100;
    wait_symbols(200);

    // reset in the middle of a slot
    reset_in_traffic();
    valid_share = 100;
    wait_symbols(100);

    valid_share = 0;
    repeat (30) @(posedge clk);
    if (expected_queue.size() != 0) fail("symbols left without output");
    if (products_seen != 32 * symbols_total + 15 * refreshes - 20)
      fail($sformatf("%0d products for %0d symbols", products_seen, symbols_total));
    foreach (hits[name]) $display("pred_tb: %-20s %0d", name, hits[name]);
    if (hits.size() != 7) fail("a saturation or reference case was never reached");
    $display("pred_tb: %0d symbols, %0d refreshes, %0d products, %0d checks, %0d errors",
             symbols_total, refreshes, products_seen, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("pred_tb: ERROR: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
