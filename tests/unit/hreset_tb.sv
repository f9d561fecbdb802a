// ---------------------------------------------------------------------------
// hreset_tb.sv   hresetn against tap accesses at every phase
// ---------------------------------------------------------------------------

module hreset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Clocks and design
  // -------------------------------------------------------------------------

  // The clk phase keeps every hresetn edge of the sweep off the clk edges.
  localparam realtime CLK_HALF   = 3.75ns;
  localparam realtime HCLK_HALF  = 5.0ns;
  localparam realtime CLK_PHASE  = 1.234ns;
  localparam realtime SWEEP_STEP = 0.7ns;
  localparam realtime SWEEP_END  = 150.0ns;

  localparam int BANK_TAPS = npdfe_pkg::BANK_TAPS;
  localparam int PRED_TAPS = npdfe_pkg::PRED_TAPS;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [11:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [15:0] out_data;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  initial begin
    #(CLK_PHASE);
    forever begin
      #(CLK_HALF);
      clk = !clk;
    end
  end

  always #(HCLK_HALF) hclk = !hclk;

  assign hready = hreadyout;

  npdfe u_dut (.*);

  // -------------------------------------------------------------------------
  // Failures
  // -------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0.3f ns: %s", $realtime, text);
    end
  endtask

  // -------------------------------------------------------------------------
  // Memory and tap inputs change on clk edges only
  // -------------------------------------------------------------------------

  // Every change is logged and judged at the next falling edge, against the
  // rising edge before it, so the order of events within one time step does
  // not matter.
  logic [99:0]  coef_inputs;
  logic [20:0]  ptap_inputs;
  logic [73:0]  tap_state_regs;
  bit           watch_on = 1'b0;
  realtime      clk_rise;
  realtime      changes [$];
  string        change_names [$];
  int           edge_checks = 0;
  int           late_changes [string];

  assign coef_inputs = {u_dut.u_coef0.a_men, u_dut.u_coef0.a_addr, u_dut.u_coef0.b_men,
                        u_dut.u_coef0.b_addr, u_dut.u_coef0.b_wdata,
                        u_dut.u_coef1.a_men, u_dut.u_coef1.a_addr, u_dut.u_coef1.b_men,
                        u_dut.u_coef1.b_addr, u_dut.u_coef1.b_wdata};
  assign ptap_inputs = {u_dut.u_predictor.ptap_addr, u_dut.u_predictor.ptap_we,
                        u_dut.u_predictor.ptap_wdata};
  assign tap_state_regs = {u_dut.u_sequencer.tap_state, u_dut.u_sequencer.coef_write,
                           u_dut.u_sequencer.direct_read, u_dut.u_sequencer.tap_bank,
                           u_dut.u_sequencer.tap_word, u_dut.u_sequencer.tap_data,
                           u_dut.u_cdc.tap_start, u_dut.u_cdc.tap_write, u_dut.u_cdc.tap_sel,
                           u_dut.u_cdc.tap_addr, u_dut.u_cdc.tap_wdata};

  always @(coef_inputs) begin
    if (watch_on) begin
      changes.push_back($realtime);
      change_names.push_back("coefficient memory input");
    end
  end

  always @(ptap_inputs) begin
    if (watch_on) begin
      changes.push_back($realtime);
      change_names.push_back("predictor tap input");
    end
  end

  always @(tap_state_regs) begin
    if (watch_on) begin
      changes.push_back($realtime);
      change_names.push_back("tap access register");
    end
  end

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  always @(negedge clk) begin
    while (changes.size() != 0) begin
      if (changes[0] != clk_rise) begin
        late_changes[change_names[0]]++;
        fail($sformatf("%s changed at %0.3f ns, between clk edges", change_names[0], changes[0]));
      end
      edge_checks++;
      void'(changes.pop_front());
      void'(change_names.pop_front());
    end
  end

  // -------------------------------------------------------------------------
  // Bus master
  // -------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] PAGE [3] = '{12'h400, 12'h800, 12'hC00};

  bit reset_seen = 1'b0;

  always @(negedge hresetn) begin
    reset_seen = 1'b1;
  end

  // Outcome: 0 OKAY, 1 ERROR, 2 abandoned by hresetn. The address phase is
  // taken at the edge that start_edge marks.
  event start_edge;

  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output int outcome);
    int waits;
    reset_seen = 1'b0;
    @(posedge hclk);
    #1ns;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    -> start_edge;
    #1ns;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    waits = 0;
    outcome = 2;
    rdata = '0;
    while (!reset_seen) begin
      @(posedge hclk);
      if (reset_seen) begin
        break;
      end
      if (hreadyout) begin
        outcome = hresp ? 1 : 0;
        rdata = hrdata;
        break;
      end
      waits++;
      if (waits > 1000) begin
        fail($sformatf("transfer to %h never ends", address));
        break;
      end
    end
    #1ns;
    hwdata = '0;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int outcome;
    int tries = 0;
    do begin
      bus(1'b0, ADDRESS_STATUS, 32'd0, status, outcome);
      tries++;
      if (tries > 200) begin
        fail("CLK_READY and HALTED never set");
        break;
      end
    end while (outcome != 0 || status[3:2] != 2'b11);
  endtask

  // -------------------------------------------------------------------------
  // Expected contents
  // -------------------------------------------------------------------------

  logic [23:0] coef [2][BANK_TAPS];
  logic [15:0] ptap [PRED_TAPS];

  function automatic logic [23:0] memory_word(input int bank, input int word);
    if (bank == 0) begin
      return u_dut.u_coef0.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word][23:0];
    end
    return u_dut.u_coef1.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word][23:0];
  endfunction

  // The target may hold its old or its new value, every other word its old
  int landed = 0;
  int not_landed = 0;

  task automatic check_contents(input int sel, input int word, input logic [23:0] value,
                                input bit written, input bit answered);
    logic [23:0] seen;
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < BANK_TAPS; k++) begin
        seen = memory_word(bank, k);
        if (written && sel == bank && word == k) begin
          if (seen == value && value != coef[bank][k]) begin
            landed++;
          end else if (seen == coef[bank][k] && value != coef[bank][k]) begin
            not_landed++;
            if (answered) begin
              fail($sformatf("write of bank %0d word %0d answered but not performed", bank, k));
            end
          end else if (seen != value) begin
            fail($sformatf("bank %0d word %0d holds %h, written %h over %h", bank, k, seen, value,
                           coef[bank][k]));
          end
          coef[bank][k] = seen;
        end else if (seen != coef[bank][k]) begin
          fail($sformatf("bank %0d word %0d changed to %h from %h", bank, k, seen, coef[bank][k]));
          coef[bank][k] = seen;
        end
      end
    end
    for (int k = 0; k < PRED_TAPS; k++) begin
      seen = 24'(u_dut.u_predictor.tap[k]);
      if (written && sel == 2 && word == k) begin
        if (seen[15:0] == value[15:0] && value[15:0] != ptap[k]) begin
          landed++;
        end else if (seen[15:0] == ptap[k] && value[15:0] != ptap[k]) begin
          not_landed++;
          if (answered) begin
            fail($sformatf("write of predictor tap %0d answered but not performed", k));
          end
        end else if (seen[15:0] != value[15:0]) begin
          fail($sformatf("predictor tap %0d holds %h, written %h over %h", k, seen[15:0],
                         value[15:0], ptap[k]));
        end
        ptap[k] = seen[15:0];
      end else if (seen[15:0] != ptap[k]) begin
        fail($sformatf("predictor tap %0d changed to %h from %h", k, seen[15:0], ptap[k]));
        ptap[k] = seen[15:0];
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // One access with hresetn asserted at a given time after its address phase
  // -------------------------------------------------------------------------

  int outcomes [3] = '{0, 0, 0};

  task automatic access_with_reset(input bit write, input int sel, input realtime delay,
                                   input realtime length);
    int          word;
    logic [23:0] value;
    logic [31:0] rdata;
    logic [31:0] check;
    int          outcome;
    int          check_outcome;
    logic [23:0] expected;

    word = (sel == 2) ? $urandom_range(0, PRED_TAPS - 1) : $urandom_range(0, BANK_TAPS - 1);
    value = 24'($urandom);

    fork
      bus(write, PAGE[sel] + 12'(4 * word), 32'(value), rdata, outcome);
      begin
        @(start_edge);
        #(delay);
        hresetn = 1'b0;
        #(length);
        @(posedge hclk);
        #1ns;
        hresetn = 1'b1;
      end
    join
    outcomes[outcome]++;

    // The bus is reset with the slave
    hsel = 1'b0;
    htrans = 2'b00;
    wait_ready();

    // The access has ended on both sides
    if (u_dut.u_sequencer.tap_state != u_dut.u_sequencer.TAP_IDLE || u_dut.u_cdc.tap_active) begin
      fail("tap access still open on the clk side after the reset");
    end
    if (u_dut.u_cdc.tap_sent) begin
      fail("tap access still open on the hclk side after the reset");
    end

    check_contents(sel, word, value, write, write && outcome == 0);

    // An answered read returns the word, and so does the next access
    expected = (sel == 2) ? 24'(signed'(ptap[word])) : coef[sel][word];
    if (!write && outcome == 0 && rdata[23:0] != expected) begin
      fail($sformatf("read answered before the reset returns %h, expected %h", rdata[23:0], expected));
    end
    bus(1'b0, PAGE[sel] + 12'(4 * word), 32'd0, check, check_outcome);
    if (check_outcome != 0 || check[23:0] != expected) begin
      fail($sformatf("read after the reset: outcome %0d, %h, expected %h", check_outcome, check[23:0],
                     expected));
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;
    int          outcome;
    int          cases = 0;

    #20ns;
    rst_n = 1'b1;
    #13ns;
    hresetn = 1'b1;
    wait_ready();

    // Fill every tap with a value of its own
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < BANK_TAPS; k++) begin
        coef[bank][k] = 24'($urandom);
        bus(1'b1, PAGE[bank] + 12'(4 * k), 32'(coef[bank][k]), rdata, outcome);
        if (outcome != 0) begin
          fail("preload write refused");
        end
      end
    end
    for (int k = 0; k < PRED_TAPS; k++) begin
      ptap[k] = 16'($urandom);
      bus(1'b1, PAGE[2] + 12'(4 * k), 32'(ptap[k]), rdata, outcome);
      if (outcome != 0) begin
        fail("preload write refused");
      end
    end
    check_contents(0, 0, 24'd0, 1'b0, 1'b0);
    watch_on = 1'b1;

    // hresetn at every phase of each kind of access
    for (int kind = 0; kind < 4; kind++) begin
      for (realtime delay = 0.0ns; delay < SWEEP_END; delay += SWEEP_STEP) begin
        case (kind)
          0: access_with_reset(1'b1, cases % 2, delay, 10.0ns + 1.0ns * $urandom_range(0, 30));
          1: access_with_reset(1'b1, 2, delay, 10.0ns + 1.0ns * $urandom_range(0, 30));
          2: access_with_reset(1'b0, cases % 2, delay, 10.0ns + 1.0ns * $urandom_range(0, 30));
          default: access_with_reset(1'b0, 2, delay, 10.0ns + 1.0ns * $urandom_range(0, 30));
        endcase
        cases++;
      end
    end

    $display("FIGURE cases %0d", cases);
    $display("FIGURE answered %0d", outcomes[0]);
    $display("FIGURE abandoned %0d", outcomes[2]);
    $display("FIGURE writes_landed %0d", landed);
    $display("FIGURE writes_not_landed %0d", not_landed);
    $display("FIGURE edge_checks %0d", edge_checks);
    foreach (late_changes[name]) begin
      $display("%s changed between clk edges %0d times", name, late_changes[name]);
    end
    if (outcomes[1] != 0) begin
      fail($sformatf("%0d accesses ended with ERROR", outcomes[1]));
    end
    if (errors == 0 && landed > 0 && not_landed > 0 && outcomes[0] > 0 && outcomes[2] > 0) begin
      $display("PASS hreset_tb");
    end else begin
      $display("FAIL hreset_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL hreset_tb: watchdog");
    $finish;
  end

endmodule
