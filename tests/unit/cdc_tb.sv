// ---------------------------------------------------------------------------
// cdc_tb.sv   unit testbench of the clock-domain crossings
// ---------------------------------------------------------------------------

module cdc_tb;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  int unsigned clk_period_ps = 7500;
  int unsigned hclk_period_ps = 10000;
  int unsigned clk_phase_ps = 0;
  int unsigned hclk_phase_ps = 0;
  int unsigned seed = 1;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic both_n;
  logic rst_clk_n;
  logic h_run;
  logic rst_h_n;
  logic rst_xh_n;

  initial begin
    void'($value$plusargs("clk_period_ps=%d", clk_period_ps));
    void'($value$plusargs("hclk_period_ps=%d", hclk_period_ps));
    void'($value$plusargs("clk_phase_ps=%d", clk_phase_ps));
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    void'($value$plusargs("seed=%d", seed));
  end

  initial begin
    #1ps;
    #(clk_phase_ps * 1ps);
    forever begin
      #(clk_period_ps * 0.5ps);
      clk = !clk;
    end
  end

  initial begin
    #1ps;
    #(hclk_phase_ps * 1ps);
    forever begin
      #(hclk_period_ps * 0.5ps);
      hclk = !hclk;
    end
  end

  assign both_n = rst_n && hresetn;

  npdfe_reset_sync u_rst_clk  (.clk(clk),  .rst_in_n(rst_n),   .test_mode(test_mode), .rst_out_n(rst_clk_n));
  npdfe_reset_sync u_rst_h    (.clk(hclk), .rst_in_n(hresetn), .test_mode(test_mode), .rst_out_n(rst_h_n));
  npdfe_reset_sync u_rst_xh   (.clk(hclk), .rst_in_n(both_n),  .test_mode(test_mode), .rst_out_n(rst_xh_n));

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic [1:0]  h_cfg_mode;
  logic [2:0]  h_cfg_mu_f;
  logic [3:0]  h_cfg_mu_p;
  logic [19:0] h_cfg_mse_thresh;
  logic [3:0]  h_cfg_lock_count;
  logic [15:0] h_cfg_wdog;
  logic        h_cfg_write;
  logic        h_tap_start;
  logic        h_tap_write;
  logic [1:0]  h_tap_sel;
  logic [7:0]  h_tap_addr;
  logic [23:0] h_tap_wdata;
  logic        h_tap_done;
  logic        h_tap_error;
  logic [31:0] h_tap_rdata;
  logic        h_clk_ready;
  logic        h_st_halted;
  logic        h_st_lock;
  logic        h_st_dd_active;
  logic [3:0]  h_st_pass_count;
  logic [19:0] h_st_mse;
  logic [15:0] h_st_fields;
  logic [1:0]  cfg_mode;
  logic        cfg_mode_change;
  logic [2:0]  cfg_mu_f;
  logic [3:0]  cfg_mu_p;
  logic [19:0] cfg_mse_thresh;
  logic [3:0]  cfg_lock_count;
  logic [15:0] cfg_wdog;
  logic        tap_start;
  logic        tap_write;
  logic [1:0]  tap_sel;
  logic [7:0]  tap_addr;
  logic [23:0] tap_wdata;
  logic        tap_done;
  logic        tap_error;
  logic [23:0] tap_rdata;
  logic        st_halted;
  logic        st_lock;
  logic        st_dd_active;
  logic [3:0]  st_pass_count;
  logic [19:0] st_mse;
  logic [15:0] st_fields;
  logic        mbist_start;
  logic [5:0]  mbist_mask;
  logic        mbist_busy;
  logic [1:0]  mbist_index;
  logic [31:0] mbist_rdata;

  // No self-test runs here, and the bench uses channels 0 to 2 only
  assign mbist_busy = 1'b0;
  assign mbist_rdata = 32'd0;

  npdfe_cdc dut (.*);

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------

  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_next() % limit;
  endfunction

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
  endtask

  // -------------------------------------------------------------------------
  // Configuration values
  // -------------------------------------------------------------------------

  localparam logic [48:0] RESET_CONFIG = {2'd0, 3'd2, 4'd10, 20'h01A00, 4'd2, 16'h0640};

  logic [48:0] config_log [$];
  int          config_match;

  function automatic logic [48:0] hclk_config();
    return {h_cfg_mode, h_cfg_mu_f, h_cfg_mu_p, h_cfg_mse_thresh, h_cfg_lock_count, h_cfg_wdog};
  endfunction

  // -------------------------------------------------------------------------
  // clk side: status source
  // -------------------------------------------------------------------------

  logic [15:0] status_count;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      status_count <= 16'd0;
    end else begin
      status_count <= status_count + 16'd1;
    end
  end

  assign st_fields = status_count;
  assign st_mse = {status_count[3:0], status_count};
  assign st_pass_count = status_count[3:0];
  assign st_lock = status_count[0];
  assign st_dd_active = status_count[1];
  assign st_halted = status_count[2];

  // -------------------------------------------------------------------------
  // clk side: tap access model
  // -------------------------------------------------------------------------

  // The answer is a function of the request, so that an answer given to the
  // wrong access is seen as wrong.
  function automatic logic [24:0] tap_answer_of(logic write, logic [1:0] sel, logic [7:0] addr,
                                                logic [23:0] wdata);
    logic refuse;
    refuse = (addr % 8'd7) == 8'd3;
    return {refuse, ~addr, sel, write, wdata[12:0] ^ {5'd0, addr}};
  endfunction

  int unsigned model_latency_max = 0;
  int          model_countdown;
  logic        model_busy;
  logic [24:0] model_answer;

  // Like the sequencer, the model is cleared on clk edges while h_run is low
  always @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      model_busy <= 1'b0;
      tap_done <= 1'b0;
      tap_error <= 1'b0;
      tap_rdata <= 24'd0;
    end else if (!h_run) begin
      model_busy <= 1'b0;
      tap_done <= 1'b0;
      tap_error <= 1'b0;
      tap_rdata <= 24'd0;
    end else begin
      tap_done <= 1'b0;
      if (tap_start) begin
        if (model_busy) begin
          fail("tap_start while the clk side is busy");
        end
        model_answer = tap_answer_of(tap_write, tap_sel, tap_addr, tap_wdata);
        model_countdown = (model_latency_max == 0) ? 0 : random_below(model_latency_max + 1);
        model_busy <= 1'b1;
        if (model_countdown == 0) begin
          tap_done <= 1'b1;
          tap_error <= model_answer[24];
          tap_rdata <= model_answer[23:0];
          model_busy <= 1'b0;
        end
      end else if (model_busy) begin
        model_countdown = model_countdown - 1;
        if (model_countdown <= 0) begin
          tap_done <= 1'b1;
          tap_error <= model_answer[24];
          tap_rdata <= model_answer[23:0];
          model_busy <= 1'b0;
        end
      end
    end
  end

  // The mode in force when a tap access arrives must be the last one sent
  logic [1:0] mode_expected_at_tap;
  logic       mode_check_at_tap = 1'b0;

  always @(posedge clk) begin
    if (tap_start && mode_check_at_tap && (cfg_mode != mode_expected_at_tap)) begin
      fail($sformatf("tap access arrived under mode %0d, expected %0d", cfg_mode, mode_expected_at_tap));
    end
  end

  // -------------------------------------------------------------------------
  // clk side: configuration monitor
  // -------------------------------------------------------------------------

  logic [46:0] fields_previous;
  logic [1:0]  mode_previous;
  logic [48:0] config_seen;
  logic [48:0] config_last_seen;
  int          config_arrivals = 0;
  realtime     config_arrival_time;

  always @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      fields_previous <= RESET_CONFIG[46:0];
      mode_previous <= 2'd0;
      config_last_seen <= RESET_CONFIG;
    end else begin
      // The mode comes one cycle after the other fields
      config_seen = {cfg_mode, fields_previous};
      fields_previous <= {cfg_mu_f, cfg_mu_p, cfg_mse_thresh, cfg_lock_count, cfg_wdog};
      mode_previous <= cfg_mode;
      if (cfg_mode_change != (cfg_mode != mode_previous)) begin
        fail("cfg_mode_change does not follow cfg_mode");
      end
      if (config_seen != config_last_seen) begin
        config_last_seen <= config_seen;
        config_arrivals++;
        config_arrival_time = $realtime - clk_period_ps * 1ps;
        while ((config_match < config_log.size()) && (config_log[config_match] != config_seen)) begin
          config_match++;
        end
        if (config_match >= config_log.size()) begin
          fail($sformatf("configuration %h was never written or came out of order", config_seen));
          config_match = 0;
        end
      end
    end
  end

  // A configuration must not land while a tap access is on the clk side
  always @(posedge clk) begin
    if (dut.config_load && model_busy) begin
      fail("configuration landed during a tap access");
    end
  end

  // -------------------------------------------------------------------------
  // clk side: registers change on clk edges only
  // -------------------------------------------------------------------------

  // hresetn reaches the clk side only through h_run, so nothing on that side
  // may change between clk edges unless rst_n holds it in reset. Changes are
  // judged at the next falling edge, which makes the order of events within
  // one time step irrelevant.
  logic [157:0] clk_side;
  bit           clk_side_watch = 1'b0;
  realtime      clk_rise;
  realtime      clk_side_changes [$];
  int           clk_side_checks = 0;

  assign clk_side = {cfg_mode, cfg_mode_change, cfg_mu_f, cfg_mu_p, cfg_mse_thresh, cfg_lock_count,
                     cfg_wdog, tap_start, tap_write, tap_sel, tap_addr, tap_wdata, h_run,
                     dut.clk_ready, dut.tap_ack, dut.tap_response_error, dut.tap_response_rdata,
                     dut.status_request, dut.status_hold_halted, dut.status_hold_lock,
                     dut.status_hold_dd_active, dut.status_hold_pass_count, dut.status_hold_mse,
                     dut.status_hold_fields};

  always @(clk_side) begin
    if (clk_side_watch && rst_clk_n) begin
      clk_side_changes.push_back($realtime);
    end
  end

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  always @(negedge clk) begin
    while (clk_side_changes.size() != 0) begin
      if (clk_side_changes[0] != clk_rise) begin
        fail($sformatf("clk side changed at %0.3f ns, between clk edges", clk_side_changes[0]));
      end
      clk_side_checks++;
      void'(clk_side_changes.pop_front());
    end
  end

  // -------------------------------------------------------------------------
  // hclk side: status and ready monitor
  // -------------------------------------------------------------------------

  int max_status_age = 0;

  always @(posedge hclk) begin
    int age;
    logic [15:0] status_difference;
    if (!h_clk_ready) begin
      if ({h_st_halted, h_st_lock, h_st_dd_active, h_st_pass_count, h_st_mse, h_st_fields} != 0) begin
        fail("status copy is not zero while the clk domain is not ready");
      end
    end else if (rst_clk_n && (h_st_fields != 0)) begin
      if ((h_st_mse != {h_st_fields[3:0], h_st_fields}) || (h_st_pass_count != h_st_fields[3:0]) ||
          (h_st_lock != h_st_fields[0]) || (h_st_dd_active != h_st_fields[1]) ||
          (h_st_halted != h_st_fields[2])) begin
        fail("status copy mixes two snapshots");
      end
      status_difference = status_count - h_st_fields;
      age = int'(status_difference);
      if (age > max_status_age) begin
        max_status_age = age;
      end
    end
  end

  // -------------------------------------------------------------------------
  // hclk side: driver
  // -------------------------------------------------------------------------

  logic access_open = 1'b0;

  always @(posedge hclk) begin
    if (h_tap_done && !access_open) begin
      fail("tap answer with no access open");
    end
  end

  task automatic hclk_idle(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Inputs change a little after the edge, because the simulator may
  // otherwise let a flop of the same edge see the new value.
  task automatic config_write(logic [48:0] value);
    @(posedge hclk);
    #100ps;
    {h_cfg_mode, h_cfg_mu_f, h_cfg_mu_p, h_cfg_mse_thresh, h_cfg_lock_count, h_cfg_wdog} = value;
    h_cfg_write = 1'b1;
    config_log.push_back(value);
    @(posedge hclk);
    #100ps;
    h_cfg_write = 1'b0;
  endtask

  function automatic logic [48:0] random_config();
    logic [63:0] wide;
    wide = {random_next(), random_next()};
    return wide[48:0];
  endfunction

  // Outcome of one access: 0 answered, 1 refused, 2 abandoned by a reset
  // With align clear the start is driven in the current cycle, for a caller
  // that is already at an edge
  task automatic tap_access(input logic write, input logic [1:0] sel, input logic [7:0] addr,
                            input logic [23:0] wdata, output int outcome, output logic [23:0] rdata,
                            output int cycles, input bit align = 1'b1);
    logic done_seen;
    logic error_seen;
    logic [23:0] rdata_seen;
    logic reset_seen;
    if (align) begin
      @(posedge hclk);
    end
    #100ps;
    h_tap_start = 1'b1;
    h_tap_write = write;
    h_tap_sel = sel;
    h_tap_addr = addr;
    h_tap_wdata = wdata;
    access_open = 1'b1;
    outcome = 2;
    rdata = 24'd0;
    cycles = 0;
    while (1) begin
      @(posedge hclk);
      cycles++;
      done_seen = h_tap_done;
      error_seen = h_tap_error;
      rdata_seen = h_tap_rdata;
      reset_seen = !rst_h_n;
      #100ps;
      h_tap_start = 1'b0;
      if (reset_seen) begin
        outcome = 2;
        break;
      end
      if (done_seen) begin
        outcome = error_seen ? 1 : 0;
        rdata = rdata_seen;
        break;
      end
      if (cycles > 2000) begin
        fail("tap access never ended");
        break;
      end
    end
    access_open = 1'b0;
  endtask

  // An access that is answered must get its own answer
  task automatic tap_check(input logic write, input logic [1:0] sel, input logic [7:0] addr,
                           input logic [23:0] wdata, input string where, output int cycles,
                           input bit align = 1'b1);
    int outcome;
    logic [23:0] rdata;
    logic [24:0] expected;
    expected = tap_answer_of(write, sel, addr, wdata);
    tap_access(write, sel, addr, wdata, outcome, rdata, cycles, align);
    if (outcome == 2) begin
      fail({where, ": access abandoned"});
    end else if ((outcome == 1) != expected[24]) begin
      fail($sformatf("%s: refusal %0d, expected %0d", where, outcome, expected[24]));
    end else if ((outcome == 0) && (rdata != expected[23:0])) begin
      fail($sformatf("%s: answer %h, expected %h", where, rdata, expected[23:0]));
    end
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!h_clk_ready) begin
      @(posedge hclk);
      waited++;
      if (waited > 200) begin
        fail("ready flag never rose");
        break;
      end
    end
  endtask

  task automatic wait_config_quiet();
    hclk_idle(40);
  endtask

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------

  // Configuration: single writes, back-to-back writes and a write during a
  // tap access
  task automatic test_config();
    logic [48:0] value;
    realtime written;
    real latency_ns;
    real latency_min = 1.0e9;
    real latency_max = 0.0;
    int cycles;

    for (int i = 0; i < 40; i++) begin
      value = random_config();
      config_write(value);
      written = $realtime;
      hclk_idle(20);
      if (config_last_seen != value) begin
        fail("single configuration write did not arrive");
      end
      latency_ns = config_arrival_time - written;
      latency_min = (latency_ns < latency_min) ? latency_ns : latency_min;
      latency_max = (latency_ns > latency_max) ? latency_ns : latency_max;
    end
    $display("FIGURE config_latency_ns min %0.2f max %0.2f", latency_min, latency_max);

    for (int burst = 0; burst < 20; burst++) begin
      for (int i = 0; i < 1 + random_below(6); i++) begin
        config_write(random_config());
        hclk_idle(random_below(3));
      end
      wait_config_quiet();
      if (config_last_seen != config_log[$]) begin
        fail("last of back-to-back configuration writes did not arrive");
      end
    end

    // A mode written just before a tap access is in force when it arrives
    for (int i = 0; i < 20; i++) begin
      value = random_config();
      fork
        config_write(value);
        begin
          @(posedge hclk);
          mode_expected_at_tap = value[48:47];
          mode_check_at_tap = 1'b1;
          tap_check(1'b0, 2'd0, 8'(random_below(144)), 24'(random_next()), "tap after config", cycles,
                    1'(random_next()));
          mode_check_at_tap = 1'b0;
        end
      join
    end

    // A configuration written during a tap access is sent after it
    model_latency_max = 30;
    for (int i = 0; i < 20; i++) begin
      value = random_config();
      fork
        tap_check(1'b1, 2'd1, 8'(random_below(144)), 24'(random_next()), "tap with config", cycles);
        begin
          hclk_idle(2 + random_below(6));
          config_write(value);
        end
      join
      wait_config_quiet();
      if (config_last_seen != value) begin
        fail("configuration written during a tap access was lost");
      end
    end
    model_latency_max = 0;
  endtask

  // Tap accesses with variable latency and refusals
  task automatic test_taps();
    int cycles;
    int cycles_min = 1000;
    int cycles_max = 0;

    model_latency_max = 0;
    for (int i = 0; i < 300; i++) begin
      hclk_idle(random_below(4));
      tap_check(1'(random_next()), 2'(random_below(3)), 8'(random_below(144)), 24'(random_next()),
                "tap immediate", cycles);
      cycles_min = (cycles < cycles_min) ? cycles : cycles_min;
      cycles_max = (cycles > cycles_max) ? cycles : cycles_max;
    end
    $display("FIGURE tap_round_trip_hclk min %0d max %0d", cycles_min, cycles_max);

    model_latency_max = 40;
    for (int i = 0; i < 200; i++) begin
      tap_check(1'(random_next()), 2'(random_below(3)), 8'(random_below(144)), 24'(random_next()),
                "tap variable latency", cycles);
    end
    model_latency_max = 0;
  endtask

  // One reset alone, asserted at a given time into a pending tap access
  int outcome_count [3] = '{0, 0, 0};

  task automatic reset_during_tap(input bit clk_domain, input logic write, input real delay_ns,
                                  input real length_ns);
    int outcome;
    int cycles;
    logic [23:0] rdata;
    logic [24:0] expected;
    logic [7:0] addr;
    logic [23:0] wdata;
    logic [48:0] value;

    addr = 8'(random_below(144));
    wdata = 24'(random_next());
    expected = tap_answer_of(write, 2'd0, addr, wdata);

    fork
      tap_access(write, 2'd0, addr, wdata, outcome, rdata, cycles);
      begin
        @(posedge hclk);
        #(delay_ns * 1ns);
        if (clk_domain) begin
          rst_n = 1'b0;
        end else begin
          hresetn = 1'b0;
        end
        #(length_ns * 1ns);
        if (clk_domain) begin
          rst_n = 1'b1;
        end else begin
          hresetn = 1'b1;
        end
      end
    join

    outcome_count[outcome]++;

    // An answer before the reset must be the right one
    if ((outcome == 0) && (rdata != expected[23:0])) begin
      fail("stale answer to the access hit by the reset");
    end
    if (clk_domain && (outcome == 2)) begin
      fail("access abandoned by a reset of the clk domain alone");
    end

    // The hclk registers return to their reset values, like the slave's
    if (!clk_domain) begin
      {h_cfg_mode, h_cfg_mu_f, h_cfg_mu_p, h_cfg_mse_thresh, h_cfg_lock_count, h_cfg_wdog} = RESET_CONFIG;
      config_log.push_back(RESET_CONFIG);
    end else begin
      config_log.push_back(hclk_config());
    end

    // First access in the first cycle after the hclk side leaves reset. The
    // ready flag cannot have crossed yet, so it must be refused.
    wait (rst_xh_n);
    tap_access(1'b0, 2'd1, 8'd5, 24'd0, outcome, rdata, cycles, 1'b0);
    if ((outcome != 1) || (cycles > 2)) begin
      fail($sformatf("first access after a reset: outcome %0d after %0d cycles", outcome, cycles));
    end

    // First access once ready, then two more to catch an answer one behind.
    // The abandoned access must have ended on both sides by then.
    wait_ready();
    if (dut.tap_active || dut.tap_sent || model_busy) begin
      fail("abandoned access still open when the clk side is ready again");
    end
    tap_check(write, 2'd2, 8'(random_below(16)), 24'(random_next()), "first access when ready", cycles);
    tap_check(1'b0, 2'd0, 8'(random_below(144)), 24'(random_next()), "second access", cycles);
    tap_check(1'b1, 2'd1, 8'(random_below(144)), 24'(random_next()), "third access", cycles);

    // The configuration in force must match the hclk registers
    wait_config_quiet();
    if (config_last_seen != hclk_config()) begin
      fail($sformatf("configuration after the reset is %h, expected %h", config_last_seen, hclk_config()));
    end
  endtask

  // The sweep covers a whole access at the slowest answer of the model
  // hresetn must last until the clk side has been cleared, up to four clk
  // edges after the assertion, before the hclk side samples the ready flag
  // on the third hclk edge after the release. Only a clk slower than hclk
  // makes this longer than the shortest pulse of the sweep.
  task automatic test_resets();
    real delay_ns;
    real sweep_ns;
    real shortest_ns;
    int count = 0;
    sweep_ns = 60.0 + 14.0 * real'(clk_period_ps) / 1000.0;
    shortest_ns = (4.0 * real'(clk_period_ps) - 3.0 * real'(hclk_period_ps)) / 1000.0 + 1.0;
    shortest_ns = (shortest_ns < 2.0) ? 2.0 : shortest_ns;
    for (int domain = 0; domain < 2; domain++) begin
      for (int write = 0; write < 2; write++) begin
        delay_ns = 0.0;
        while (delay_ns < sweep_ns) begin
          model_latency_max = random_below(6);
          config_write(random_config());
          reset_during_tap(domain[0], write[0], delay_ns, shortest_ns + real'(random_below(40)));
          delay_ns = delay_ns + 1.3;
          count++;
        end
      end
    end
    model_latency_max = 0;
    $display("reset cases %0d: answered %0d, refused %0d, abandoned %0d", count, outcome_count[0],
             outcome_count[1], outcome_count[2]);
  endtask

  // A tap access issued while the clk domain is held in reset is refused
  task automatic test_not_ready();
    int outcome;
    int cycles;
    logic [23:0] rdata;
    rst_n = 1'b0;
    hclk_idle(3);
    for (int i = 0; i < 5; i++) begin
      tap_access(1'b0, 2'd0, 8'd1, 24'd0, outcome, rdata, cycles);
      if ((outcome != 1) || (cycles > 2)) begin
        fail($sformatf("access while not ready: outcome %0d after %0d cycles", outcome, cycles));
      end
    end
    config_write(random_config());
    hclk_idle(10);
    if (cfg_mode != 2'd0) begin
      fail("mode in force is not halt while the clk domain is in reset");
    end
    rst_n = 1'b1;
    wait_ready();
    wait_config_quiet();
    if (config_last_seen != config_log[$]) begin
      fail("configuration not sent again after the clk domain left reset");
    end
  endtask

  // A reset of the hclk domain alone sends the reset configuration
  task automatic test_hclk_reset_config();
    logic [48:0] value;
    value = random_config() | 49'h0800000000000;
    config_write(value);
    wait_config_quiet();
    hresetn = 1'b0;
    hclk_idle(2);
    #100ps;
    {h_cfg_mode, h_cfg_mu_f, h_cfg_mu_p, h_cfg_mse_thresh, h_cfg_lock_count, h_cfg_wdog} = RESET_CONFIG;
    config_log.push_back(RESET_CONFIG);
    hclk_idle(3);
    if (config_last_seen != value) begin
      fail("clk domain lost its configuration during the hclk reset");
    end
    hresetn = 1'b1;
    wait_ready();
    wait_config_quiet();
    if (config_last_seen != RESET_CONFIG) begin
      fail("reset configuration not sent after the hclk reset");
    end
    if (cfg_mode != 2'd0) begin
      fail("mode in force is not halt after the hclk reset");
    end
  endtask

  // Reset synchronizers: asserted at once, released on the second edge, and
  // passed straight through in test mode
  task automatic test_reset_sync();
    int edges;
    hclk_idle(1);
    #3.3ns;
    hresetn = 1'b0;
    #1ps;
    if (rst_h_n || rst_xh_n || !rst_clk_n || !h_run) begin
      fail("hresetn is not asserted at once on the right resets");
    end
    edges = 0;
    while (h_run) begin
      @(posedge clk);
      #1ps;
      edges++;
    end
    if (edges != 2) begin
      fail($sformatf("h_run falls after %0d clk edges", edges));
    end
    hclk_idle(2);
    #2.1ns;
    hresetn = 1'b1;
    fork
      begin
        edges = 0;
        while (!rst_h_n) begin
          @(posedge hclk);
          #1ps;
          edges++;
        end
        if (edges != 2) begin
          fail($sformatf("rst_h_n released after %0d edges", edges));
        end
      end
      begin
        int clk_edges = 0;
        wait (rst_h_n);
        while (!h_run) begin
          @(posedge clk);
          #1ps;
          clk_edges++;
        end
        if (clk_edges != 2) begin
          fail($sformatf("h_run rises after %0d clk edges", clk_edges));
        end
      end
    join
    wait_ready();

    test_mode = 1'b1;
    #1.7ns;
    rst_n = 1'b0;
    #1ps;
    if (rst_clk_n || rst_xh_n || h_run) begin
      fail("rst_n not passed through in test mode");
    end
    #2.2ns;
    rst_n = 1'b1;
    #1ps;
    if (!rst_clk_n || !rst_xh_n) begin
      fail("rst_n release not passed through in test mode");
    end
    test_mode = 1'b0;
    wait_ready();
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  realtime release_time;
  realtime ready_time;

  initial begin
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    h_cfg_write = 1'b0;
    h_tap_start = 1'b0;
    h_tap_write = 1'b0;
    h_tap_sel = 2'd0;
    h_tap_addr = 8'd0;
    h_tap_wdata = 24'd0;
    {h_cfg_mode, h_cfg_mu_f, h_cfg_mu_p, h_cfg_mse_thresh, h_cfg_lock_count, h_cfg_wdog} = RESET_CONFIG;
    config_log.push_back(RESET_CONFIG);
    config_match = 0;

    #53ns;
    rst_n = 1'b1;
    hresetn = 1'b1;
    release_time = $realtime;
    clk_side_watch = 1'b1;
    wait_ready();
    ready_time = $realtime;
    $display("FIGURE ready_after_release_ns %0.2f", ready_time - release_time);
    wait_config_quiet();
    if ({cfg_mode, cfg_mu_f, cfg_mu_p, cfg_mse_thresh, cfg_lock_count, cfg_wdog} != RESET_CONFIG) begin
      fail("configuration after reset differs from the reset values");
    end

    $display("%0.1f ns: config", $realtime);
    test_config();
    $display("%0.1f ns: taps", $realtime);
    test_taps();
    $display("%0.1f ns: not_ready", $realtime);
    test_not_ready();
    $display("%0.1f ns: hclk_reset_config", $realtime);
    test_hclk_reset_config();
    $display("%0.1f ns: resets", $realtime);
    test_resets();
    $display("%0.1f ns: reset_sync", $realtime);
    test_reset_sync();
    hclk_idle(50);

    $display("FIGURE status_age_clk_max %0d", max_status_age);
    $display("clk side changes checked %0d", clk_side_checks);
    $display("configurations seen %0d", config_arrivals);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
