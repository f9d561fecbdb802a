// ---------------------------------------------------------------------------
// ahb_tb.sv   unit testbench of the AHB-Lite slave
// ---------------------------------------------------------------------------

module ahb_tb;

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
  // Slave and crossings
  // -------------------------------------------------------------------------

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        hready_hold = 1'b0;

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

  // No self-test runs here
  assign mbist_busy = 1'b0;
  assign mbist_rdata = 32'd0;

  // A single slave on the bus, and a hold that stands for another slave's wait
  assign hready = hreadyout && !hready_hold;

  npdfe_ahb dut (
    .clk     (hclk),
    .rst_n   (rst_h_n),
    .*
  );

  npdfe_cdc u_cdc (.*);

  // -------------------------------------------------------------------------
  // Random numbers and failures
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
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL    = 12'h004;
  localparam logic [11:0] ADDRESS_STEP    = 12'h008;
  localparam logic [11:0] ADDRESS_LOCKCFG = 12'h00C;
  localparam logic [11:0] ADDRESS_WDOG    = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h014;
  localparam logic [11:0] ADDRESS_MSE     = 12'h018;
  localparam logic [11:0] ADDRESS_FIELDS  = 12'h01C;

  localparam logic [31:0] RESET_VALUE [8] = '{32'h4E504645, 32'h00000000, 32'h00000A02, 32'h02001A00,
                                             32'h00000640, 32'h00000000, 32'h00000000, 32'h00000000};
  localparam logic [31:0] WRITE_MASK [8] = '{32'h0, 32'h00000003, 32'h00000F07, 32'h0F0FFFFF,
                                            32'h0000FFFF, 32'h0, 32'h0, 32'h0};

  localparam logic [11:0] TAP_PAGE [3] = '{12'h400, 12'h800, 12'hC00};
  localparam int          TAP_WORDS [3] = '{npdfe_pkg::BANK_TAPS, npdfe_pkg::BANK_TAPS, 16};

  localparam int MAIN_TAP = 32;

  // -------------------------------------------------------------------------
  // clk side: status source and tap memory model
  // -------------------------------------------------------------------------

  logic [42:0] status_value = 43'd0;

  assign {st_halted, st_lock, st_dd_active, st_pass_count, st_mse, st_fields} = status_value;

  logic [23:0] tap_memory [3][256];
  int unsigned model_latency_max = 0;
  int          model_latency_fixed = -1;
  int          model_countdown;
  logic        model_busy;
  logic        model_write;
  logic [1:0]  model_sel;
  logic [7:0]  model_addr;
  logic [23:0] model_wdata;
  int          model_accesses = 0;

  // Taps go back to their reset fill with the clk domain
  always @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      for (int sel = 0; sel < 3; sel++) begin
        for (int word = 0; word < 256; word++) begin
          tap_memory[sel][word] = 24'd0;
        end
      end
      tap_memory[0][MAIN_TAP] = 24'h400000;
    end
  end

  // Writes are refused unless the mode in force is halt
  task automatic model_answer();
    tap_done <= 1'b1;
    model_busy <= 1'b0;
    model_accesses++;
    if (model_write) begin
      tap_error <= cfg_mode != 2'd0;
      tap_rdata <= 24'd0;
      if (cfg_mode == 2'd0) begin
        tap_memory[model_sel][model_addr] = (model_sel == 2'd2) ? {8'd0, model_wdata[15:0]} : model_wdata;
      end
    end else begin
      tap_error <= 1'b0;
      tap_rdata <= (model_sel == 2'd2) ? {8'hA5, tap_memory[2][model_addr][15:0]}
                                       : tap_memory[model_sel][model_addr];
    end
  endtask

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
        model_write = tap_write;
        model_sel = tap_sel;
        model_addr = tap_addr;
        model_wdata = tap_wdata;
        if (model_latency_fixed >= 0) begin
          model_countdown = model_latency_fixed;
        end else begin
          model_countdown = (model_latency_max == 0) ? 0 : random_below(model_latency_max + 1);
        end
        model_busy <= 1'b1;
        if (model_countdown == 0) begin
          model_answer();
        end
      end else if (model_busy) begin
        model_countdown = model_countdown - 1;
        if (model_countdown <= 0) begin
          model_answer();
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bus monitor
  // -------------------------------------------------------------------------

  logic hresp_previous = 1'b0;
  logic hreadyout_previous = 1'b1;
  logic monitor_on = 1'b0;

  // Flops that start in reset take it at their first edge
  initial begin
    repeat (2) @(posedge hclk);
    monitor_on = 1'b1;
  end

  always @(posedge hclk) begin
    if (!monitor_on) begin
    end else if (!rst_h_n) begin
      if (!hreadyout || hresp) begin
        fail("hreadyout low or hresp high during hresetn");
      end
    end else begin
      if (hresp_previous && !hreadyout_previous && !(hresp && hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
      if (hresp && hreadyout && !(hresp_previous && !hreadyout_previous)) begin
        fail("ERROR response without its first cycle");
      end
    end
    hresp_previous <= hresp;
    hreadyout_previous <= hreadyout;
  end

  // -------------------------------------------------------------------------
  // Bus master
  // -------------------------------------------------------------------------

  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    int          gap;
  } request_t;

  typedef struct {
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int          waits;
  } result_t;

  function automatic request_t make_request(logic write, logic [11:0] addr, logic [31:0] wdata = 32'd0,
                                            logic [2:0] size = 3'd2, int gap = 0);
    request_t request;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.trans = 2'b10;
    request.wdata = wdata;
    request.gap = gap;
    return request;
  endfunction

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'h000;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  // Inputs change a little after the edge, because the simulator may
  // otherwise let a flop of the same edge see the new value. With align
  // clear the first address phase goes out in the current cycle.
  task automatic ahb_run(input request_t requests[$], output result_t results[$], input bit align = 1'b1);
    int next = 0;
    int data = -1;
    int address = -1;
    int gap;
    int waits = 0;
    logic ready_seen;
    logic resp_seen;
    logic [31:0] rdata_seen;
    logic reset_seen;

    results = {};
    for (int i = 0; i < requests.size(); i++) begin
      results.push_back('{32'd0, 1'b0, 1'b1, 0});
    end
    if (align) begin
      @(posedge hclk);
    end
    #100ps;
    gap = (requests.size() > 0) ? requests[0].gap : 0;

    while ((next < requests.size()) || (data >= 0) || (address >= 0)) begin
      // Address phase for the next request
      if ((address < 0) && (next < requests.size())) begin
        if (gap > 0) begin
          gap--;
          bus_idle();
        end else begin
          address = next;
          next++;
          gap = (next < requests.size()) ? requests[next].gap : 0;
          hsel = 1'b1;
          htrans = requests[address].trans;
          haddr = requests[address].addr;
          hwrite = requests[address].write;
          hsize = requests[address].size;
        end
      end else if (address < 0) begin
        bus_idle();
      end

      @(posedge hclk);
      ready_seen = hready;
      resp_seen = hresp;
      rdata_seen = hrdata;
      reset_seen = !rst_h_n;
      #100ps;

      if (reset_seen) begin
        bus_idle();
        break;
      end

      // Data phase
      if (data >= 0) begin
        if (ready_seen) begin
          results[data] = '{rdata_seen, resp_seen, 1'b0, waits};
          data = -1;
        end else begin
          waits++;
          if (waits > 3000) begin
            fail("bus hangs");
            break;
          end
        end
      end

      // Address taken
      if ((address >= 0) && ready_seen) begin
        if (requests[address].trans[1]) begin
          data = address;
          waits = 0;
          hwdata = requests[address].wdata;
        end else begin
          results[address].aborted = 1'b0;
        end
        address = -1;
      end
    end
    bus_idle();
  endtask

  // Single transfers
  task automatic ahb_write(logic [11:0] addr, logic [31:0] wdata, output result_t result);
    request_t requests[$];
    result_t results[$];
    requests.push_back(make_request(1'b1, addr, wdata));
    ahb_run(requests, results);
    result = results[0];
  endtask

  task automatic ahb_read(logic [11:0] addr, output result_t result);
    request_t requests[$];
    result_t results[$];
    requests.push_back(make_request(1'b0, addr));
    ahb_run(requests, results);
    result = results[0];
  endtask

  task automatic expect_okay(result_t result, string where);
    if (result.aborted || result.error) begin
      fail($sformatf("%s: aborted %0d, error %0d", where, result.aborted, result.error));
    end
  endtask

  task automatic expect_error(result_t result, string where);
    if (result.aborted || !result.error) begin
      fail($sformatf("%s: aborted %0d, error %0d, ERROR expected", where, result.aborted, result.error));
    end
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string where);
    result_t result;
    ahb_read(addr, result);
    expect_okay(result, where);
    if (result.rdata != expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", where, result.rdata, addr, expected));
    end
    if ((addr < 12'h400) && (result.waits != 0)) begin
      fail($sformatf("%s: %0d wait states on a register", where, result.waits));
    end
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] wdata, string where);
    result_t result;
    ahb_write(addr, wdata, result);
    expect_okay(result, where);
    if ((addr < 12'h400) && (result.waits != 0)) begin
      fail($sformatf("%s: %0d wait states on a register", where, result.waits));
    end
  endtask

  task automatic wait_clk_ready();
    result_t result;
    int polls = 0;
    do begin
      ahb_read(ADDRESS_STATUS, result);
      polls++;
      if (polls > 100) begin
        fail("STATUS.CLK_READY never rose");
        break;
      end
    end while (!result.rdata[3]);
  endtask

  task automatic hclk_idle(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic logic [31:0] sign_extend(int sel, logic [23:0] value);
    return (sel == 2) ? {{16{value[15]}}, value[15:0]} : {{8{value[23]}}, value};
  endfunction

  function automatic logic [48:0] register_config();
    return {h_cfg_mode, h_cfg_mu_f, h_cfg_mu_p, h_cfg_mse_thresh, h_cfg_lock_count, h_cfg_wdog};
  endfunction

  function automatic logic [48:0] clk_config();
    return {cfg_mode, cfg_mu_f, cfg_mu_p, cfg_mse_thresh, cfg_lock_count, cfg_wdog};
  endfunction

  localparam logic [48:0] RESET_CONFIG = {2'd0, 3'd2, 4'd10, 20'h01A00, 4'd2, 16'h0640};

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------

  task automatic test_reset_values();
    for (int index = 0; index < 8; index++) begin
      if (index != 5) begin
        expect_read(12'(index * 4), RESET_VALUE[index], "reset value");
      end
    end
    expect_read(ADDRESS_STATUS, 32'h00000008, "STATUS after reset");
    if (clk_config() != RESET_CONFIG) begin
      fail("configuration in the clk domain differs from the reset values");
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] shadow [8];
    request_t requests[$];
    result_t results[$];

    for (int index = 0; index < 8; index++) begin
      shadow[index] = RESET_VALUE[index];
    end
    shadow[5] = 32'h00000008;

    // Single writes and reads, read-only registers included
    for (int i = 0; i < 200; i++) begin
      int index;
      index = random_below(8);
      value = random_next();
      expect_write(12'(index * 4), value, "register write");
      shadow[index] = (shadow[index] & ~WRITE_MASK[index]) | (value & WRITE_MASK[index]);
      expect_read(12'(index * 4), shadow[index], "register read back");
    end

    // Back-to-back writes and reads with no idle cycle
    for (int i = 0; i < 50; i++) begin
      logic [31:0] expected [$];
      requests = {};
      expected = {};
      for (int j = 0; j < 6; j++) begin
        int index;
        index = 1 + random_below(4);
        value = random_next();
        requests.push_back(make_request(1'b1, 12'(index * 4), value));
        shadow[index] = (shadow[index] & ~WRITE_MASK[index]) | (value & WRITE_MASK[index]);
        index = random_below(8);
        requests.push_back(make_request(1'b0, 12'(index * 4)));
        expected.push_back(shadow[index]);
      end
      ahb_run(requests, results);
      for (int j = 0; j < 6; j++) begin
        expect_okay(results[2 * j], "pipelined write");
        expect_okay(results[2 * j + 1], "pipelined read");
        if (results[2 * j + 1].rdata != expected[j]) begin
          fail($sformatf("pipelined read gave %h, expected %h", results[2 * j + 1].rdata, expected[j]));
        end
        if (results[2 * j].waits + results[2 * j + 1].waits != 0) begin
          fail("wait states on a pipelined register transfer");
        end
      end
      for (int index = 1; index < 5; index++) begin
        expect_read(12'(index * 4), shadow[index], "after pipelined writes");
      end
    end

    // The read right behind a write to the same register sees the new value
    for (int i = 0; i < 40; i++) begin
      int index;
      index = 1 + random_below(4);
      value = random_next();
      requests = {};
      requests.push_back(make_request(1'b1, 12'(index * 4), value));
      requests.push_back(make_request(1'b0, 12'(index * 4)));
      ahb_run(requests, results);
      shadow[index] = (shadow[index] & ~WRITE_MASK[index]) | (value & WRITE_MASK[index]);
      if (results[1].rdata != shadow[index]) begin
        fail($sformatf("read behind a write gave %h, expected %h", results[1].rdata, shadow[index]));
      end
    end

    // The last of back-to-back configuration writes reaches the clk domain
    hclk_idle(40);
    if (clk_config() != register_config()) begin
      fail("clk domain did not end with the last configuration written");
    end

    for (int index = 1; index < 5; index++) begin
      expect_write(12'(index * 4), RESET_VALUE[index], "restore");
    end
  endtask

  task automatic test_protocol();
    request_t requests[$];
    result_t results[$];
    result_t result;
    logic [11:0] unmapped [$] = '{12'h020, 12'h3FC, 12'h640, 12'h7FC, 12'hA40, 12'hBFC, 12'hC40,
                                  12'hFFC, 12'h002, 12'h401, 12'hC03};

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      for (int page = 0; page < 4; page++) begin
        requests = {};
        requests.push_back(make_request(1'(page), 12'(page * 12'h400), 32'h1, 3'(size)));
        requests.push_back(make_request(1'b0, ADDRESS_ID));
        ahb_run(requests, results);
        expect_error(results[0], $sformatf("hsize %0d", size));
        if (results[0].waits != 1) begin
          fail("ERROR response is not two cycles long");
        end
        expect_okay(results[1], "read behind an ERROR");
        if (results[1].rdata != RESET_VALUE[0]) begin
          fail("read behind an ERROR");
        end
      end
    end

    // Unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      requests = {};
      requests.push_back(make_request(1'(i), unmapped[i], 32'h3));
      requests.push_back(make_request(1'b0, ADDRESS_CTRL));
      ahb_run(requests, results);
      expect_error(results[0], $sformatf("address %h", unmapped[i]));
      expect_okay(results[1], "read behind an ERROR");
      if (results[1].rdata != 32'd0) begin
        fail("a refused write changed CTRL");
      end
    end

    // Transfers that are not taken: IDLE, BUSY, no select, bus not ready
    requests = {};
    requests.push_back(make_request(1'b1, ADDRESS_CTRL, 32'h1));
    requests[0].trans = 2'b00;
    requests.push_back(make_request(1'b1, ADDRESS_CTRL, 32'h2));
    requests[1].trans = 2'b01;
    ahb_run(requests, results);
    expect_read(ADDRESS_CTRL, 32'h0, "IDLE and BUSY are not taken");

    @(posedge hclk);
    #100ps;
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = ADDRESS_CTRL;
    @(posedge hclk);
    #100ps;
    hwdata = 32'h3;
    hsel = 1'b1;
    hready_hold = 1'b1;
    @(posedge hclk);
    #100ps;
    hready_hold = 1'b0;
    bus_idle();
    @(posedge hclk);
    expect_read(ADDRESS_CTRL, 32'h0, "no select or no ready is not taken");

    if (model_accesses != 0) begin
      fail("a refused transfer reached the clk domain");
    end
  endtask

  // Expected taps, as far as they are known
  logic [23:0] tap_expected [3][256];
  logic        tap_known [3][256];

  task automatic taps_reset_fill();
    for (int sel = 0; sel < 3; sel++) begin
      for (int word = 0; word < 256; word++) begin
        tap_expected[sel][word] = 24'd0;
        tap_known[sel][word] = 1'b1;
      end
    end
    tap_expected[0][MAIN_TAP] = 24'h400000;
  endtask

  task automatic tap_write_check(int sel, int word, logic [31:0] value, bit expect_refusal, string where);
    result_t result;
    ahb_write(TAP_PAGE[sel] + 12'(word * 4), value, result);
    if (expect_refusal) begin
      expect_error(result, where);
    end else begin
      expect_okay(result, where);
      tap_expected[sel][word] = (sel == 2) ? {8'd0, value[15:0]} : value[23:0];
      tap_known[sel][word] = 1'b1;
    end
  endtask

  task automatic tap_read_check(int sel, int word, string where, output int waits);
    result_t result;
    ahb_read(TAP_PAGE[sel] + 12'(word * 4), result);
    expect_okay(result, where);
    waits = result.waits;
    if (tap_known[sel][word] && (result.rdata != sign_extend(sel, tap_expected[sel][word]))) begin
      fail($sformatf("%s: tap %0d.%0d read %h, expected %h", where, sel, word, result.rdata,
                     sign_extend(sel, tap_expected[sel][word])));
    end
  endtask

  int tap_waits_min = 1000;
  int tap_waits_max = 0;
  int behind_waits_max = 0;

  task automatic test_taps();
    int waits;
    int words [4];
    request_t requests[$];
    result_t results[$];

    // Page edges and sign extension
    for (int sel = 0; sel < 3; sel++) begin
      words = '{0, 1, TAP_WORDS[sel] - 2, TAP_WORDS[sel] - 1};
      foreach (words[i]) begin
        tap_write_check(sel, words[i], {8'h5A, (i % 2) ? 8'h80 : 8'h7F, 8'(i), 8'(sel)}, 1'b0, "tap edge");
        tap_read_check(sel, words[i], "tap edge", waits);
      end
    end
    tap_read_check(0, MAIN_TAP, "main tap", waits);

    // Immediate answers, for the wait-state figure
    model_latency_max = 0;
    for (int i = 0; i < 400; i++) begin
      int sel;
      sel = random_below(3);
      hclk_idle(random_below(5));
      tap_read_check(sel, random_below(TAP_WORDS[sel]), "tap read", waits);
      tap_waits_min = (waits < tap_waits_min) ? waits : tap_waits_min;
      tap_waits_max = (waits > tap_waits_max) ? waits : tap_waits_max;
    end
    $display("FIGURE tap_read_wait_states min %0d max %0d", tap_waits_min, tap_waits_max);

    // The slowest direct read that still meets 24 wait states answers 19
    // cycles after tap_start
    model_latency_fixed = 18;
    tap_waits_min = 1000;
    tap_waits_max = 0;
    for (int i = 0; i < 200; i++) begin
      hclk_idle(random_below(5));
      tap_read_check(0, random_below(npdfe_pkg::BANK_TAPS), "tap read answered after 19 cycles", waits);
      tap_waits_min = (waits < tap_waits_min) ? waits : tap_waits_min;
      tap_waits_max = (waits > tap_waits_max) ? waits : tap_waits_max;
    end
    model_latency_fixed = -1;
    $display("FIGURE tap_read_wait_states_answer_19 min %0d max %0d", tap_waits_min, tap_waits_max);
    if (tap_waits_max > 24) begin
      fail("tap read answered after 19 cycles took more than 24 wait states");
    end

    // Variable latency, reads and writes
    model_latency_max = 40;
    for (int i = 0; i < 200; i++) begin
      int sel;
      int word;
      sel = random_below(3);
      word = random_below(TAP_WORDS[sel]);
      if (random_next() % 2) begin
        tap_write_check(sel, word, random_next(), 1'b0, "tap write variable latency");
      end else begin
        tap_read_check(sel, word, "tap read variable latency", waits);
      end
    end
    model_latency_max = 0;

    // A write in another mode is refused and leaves the tap as it was
    for (int mode = 1; mode < 4; mode++) begin
      expect_write(ADDRESS_CTRL, 32'(mode), "mode");
      tap_write_check(1, 7, 32'h00ABCDEF, 1'b1, "tap write outside halt");
      tap_read_check(1, 7, "tap after a refused write", waits);
    end

    // A mode written right before a tap write is in force when it arrives
    behind_waits_max = 0;
    for (int i = 0; i < 40; i++) begin
      logic [1:0] mode;
      logic [31:0] value;
      mode = 2'(random_below(2));
      value = random_next();
      requests = {};
      requests.push_back(make_request(1'b1, ADDRESS_CTRL, 32'(mode)));
      requests.push_back(make_request(1'b1, TAP_PAGE[0] + 12'h010, value));
      requests.push_back(make_request(1'b0, TAP_PAGE[0] + 12'h010));
      ahb_run(requests, results);
      if (mode == 2'd0) begin
        behind_waits_max = (results[1].waits > behind_waits_max) ? results[1].waits : behind_waits_max;
        expect_okay(results[1], "tap write behind CTRL halt");
        tap_expected[0][4] = value[23:0];
      end else begin
        expect_error(results[1], "tap write behind CTRL train");
      end
      expect_okay(results[2], "tap read behind");
      if (results[2].rdata != sign_extend(0, tap_expected[0][4])) begin
        fail("tap read behind a tap write");
      end
    end
    $display("FIGURE tap_wait_states_behind_config max %0d", behind_waits_max);
    expect_write(ADDRESS_CTRL, 32'd0, "mode halt");
  endtask

  // Register and tap accesses while the clk domain is held in reset
  task automatic test_clk_reset();
    result_t result;
    int waits;
    logic [31:0] status_expected;

    status_value = {1'b1, 1'b1, 1'b0, 4'hA, 20'h12345, 16'hBEEF};
    hclk_idle(20);
    status_expected = 32'h00000A0D;
    expect_read(ADDRESS_STATUS, status_expected, "STATUS");
    expect_read(ADDRESS_MSE, 32'h00012345, "MSE");
    expect_read(ADDRESS_FIELDS, 32'h0000BEEF, "FIELDS");

    expect_write(ADDRESS_STEP, 32'h00000503, "STEP");
    expect_write(ADDRESS_WDOG, 32'h00000011, "WDOG");
    tap_write_check(2, 3, 32'h00001234, 1'b0, "tap before reset");

    rst_n = 1'b0;
    hclk_idle(3);
    if (cfg_mode != 2'd0) begin
      fail("mode in force is not halt during rst_n");
    end
    // LOCK was 1, so LOCK_LOST is set and kept while the rest reads 0
    expect_read(ADDRESS_STATUS, 32'h00000010, "STATUS during rst_n");
    expect_read(ADDRESS_MSE, 32'h0, "MSE during rst_n");
    expect_read(ADDRESS_STEP, 32'h00000503, "STEP during rst_n");
    ahb_read(TAP_PAGE[0], result);
    expect_error(result, "tap read during rst_n");
    $display("FIGURE tap_not_ready_wait_states %0d", result.waits);
    if (result.waits != 3) begin
      fail($sformatf("tap read during rst_n took %0d wait states", result.waits));
    end
    ahb_write(TAP_PAGE[2], 32'h1, result);
    expect_error(result, "tap write during rst_n");
    expect_write(ADDRESS_LOCKCFG, 32'h05012345, "LOCKCFG during rst_n");
    hclk_idle(5);
    rst_n = 1'b1;
    taps_reset_fill();
    wait_clk_ready();
    hclk_idle(40);
    if (clk_config() != register_config()) begin
      fail("configuration not sent again after rst_n");
    end
    if (cfg_mu_p != 4'd5 || cfg_lock_count != 4'd5 || cfg_wdog != 16'h0011) begin
      fail("configuration in the clk domain after rst_n");
    end
    tap_read_check(2, 3, "tap after rst_n is back to its reset value", waits);
    tap_read_check(0, MAIN_TAP, "main tap after rst_n", waits);
    expect_read(ADDRESS_STATUS, status_expected | 32'h00000010, "STATUS after rst_n");
    expect_write(ADDRESS_STATUS, 32'h00000010, "LOCK_LOST clear");
    expect_read(ADDRESS_STATUS, status_expected, "STATUS after the clear");

    // LOCK falls with the rest of the status
    status_value = 43'd0;
    hclk_idle(40);
    expect_read(ADDRESS_STATUS, 32'h00000018, "STATUS after LOCK fell");
    expect_write(ADDRESS_STATUS, 32'hFFFFFFEF, "STATUS write without bit 4");
    expect_read(ADDRESS_STATUS, 32'h00000018, "STATUS after a write without bit 4");
    expect_write(ADDRESS_STATUS, 32'h00000010, "LOCK_LOST clear");
    expect_read(ADDRESS_STATUS, 32'h00000008, "STATUS after the second clear");
  endtask

  // A reset of the hclk domain alone sends the reset configuration
  task automatic test_hclk_reset();
    expect_write(ADDRESS_CTRL, 32'h2, "CTRL");
    expect_write(ADDRESS_LOCKCFG, 32'h0ABCDEF1, "LOCKCFG");
    hclk_idle(40);
    if (cfg_mode != 2'd2) begin
      fail("mode decision-directed not in force");
    end
    hresetn = 1'b0;
    hclk_idle(4);
    if (cfg_mode != 2'd2) begin
      fail("clk domain lost its mode during hresetn");
    end
    hresetn = 1'b1;
    wait (rst_h_n);
    expect_read(ADDRESS_LOCKCFG, RESET_VALUE[3], "first transfer after hresetn");
    wait_clk_ready();
    hclk_idle(40);
    if (clk_config() != RESET_CONFIG) begin
      fail("reset configuration not sent after hresetn");
    end
  endtask

  // Ready flag seen by the crossing when the last tap access started
  logic ready_at_start = 1'b0;
  int   first_refused = 0;

  always @(posedge hclk) begin
    if (h_tap_start) begin
      ready_at_start <= h_clk_ready;
    end
  end

  // One reset alone at a given time into a pending tap access, then the
  // first access in the first cycle after the reset ends
  int outcome_count [3] = '{0, 0, 0};

  task automatic reset_during_tap(bit clk_domain, bit write, real delay_ns, real length_ns, int case_number);
    request_t requests[$];
    result_t results[$];
    result_t result;
    int sel;
    int word;
    int waits;
    logic [31:0] value;

    sel = random_below(3);
    word = random_below(TAP_WORDS[sel]);
    value = random_next();
    requests.push_back(make_request(1'(write), TAP_PAGE[sel] + 12'(word * 4), value));

    fork
      ahb_run(requests, results);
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

    // Outcome of the access hit by the reset
    if (results[0].aborted) begin
      outcome_count[2]++;
      if (clk_domain) begin
        fail("access abandoned by rst_n alone");
      end
    end else if (results[0].error) begin
      outcome_count[1]++;
    end else begin
      outcome_count[0]++;
      if (!write && tap_known[sel][word] && (results[0].rdata != sign_extend(sel, tap_expected[sel][word]))) begin
        fail("wrong answer to the access hit by the reset");
      end
    end
    if (write && (results[0].aborted || results[0].error)) begin
      tap_known[sel][word] = 1'b0;
    end else if (write) begin
      tap_expected[sel][word] = (sel == 2) ? {8'd0, value[15:0]} : value[23:0];
    end
    if (clk_domain) begin
      taps_reset_fill();
    end

    // First transfer in the first cycle after the reset ends, or as soon as
    // the bus is free when the ERROR response outlasts the reset. A tap
    // access that starts before the ready flag has crossed must be refused.
    wait (rst_h_n && rst_xh_n);
    requests = {};
    if (case_number % 2) begin
      requests.push_back(make_request(1'b0, ADDRESS_CTRL));
    end else begin
      requests.push_back(make_request(1'b0, TAP_PAGE[0]));
    end
    ahb_run(requests, results, 1'b0);
    if (case_number % 2) begin
      expect_okay(results[0], "first register read after a reset");
    end else if (!ready_at_start) begin
      expect_error(results[0], "first tap read after a reset, not ready");
      first_refused++;
    end else begin
      expect_okay(results[0], "first tap read after a reset, ready");
      if (tap_known[0][0] && (results[0].rdata != sign_extend(0, tap_expected[0][0]))) begin
        fail("first tap read after a reset");
      end
    end

    // Then fresh values, so that an answer one behind is seen
    wait_clk_ready();
    for (int i = 0; i < 2; i++) begin
      tap_write_check(0, 8 + i, random_next(), 1'b0, "write after a reset");
      tap_write_check(2, 8 + i, random_next(), 1'b0, "write after a reset");
    end
    tap_read_check(0, 8, "read after a reset", waits);
    tap_read_check(2, 8, "read after a reset", waits);
    tap_read_check(0, 9, "read after a reset", waits);
    tap_read_check(2, 9, "read after a reset", waits);
    tap_read_check(sel, word, "read of the word hit by the reset", waits);
  endtask

  task automatic test_resets();
    real delay_ns;
    real sweep_ns;
    int count = 0;
    sweep_ns = 60.0 + 14.0 * real'(clk_period_ps) / 1000.0;
    for (int domain = 0; domain < 2; domain++) begin
      for (int write = 0; write < 2; write++) begin
        delay_ns = 0.0;
        while (delay_ns < sweep_ns) begin
          model_latency_max = random_below(6);
          reset_during_tap(domain[0], write[0], delay_ns, 2.0 + real'(random_below(40)), count);
          delay_ns = delay_ns + 1.7;
          count++;
        end
      end
    end
    model_latency_max = 0;
    $display("reset cases %0d: answered %0d, refused %0d, abandoned %0d; first tap access refused %0d",
             count, outcome_count[0], outcome_count[1], outcome_count[2], first_refused);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    random_state = 32'h2545F491 ^ (seed * 32'h01000193);
    hwdata = 32'd0;
    bus_idle();
    taps_reset_fill();


    #47ns;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait (rst_h_n);

    // First transfer in the first cycle after both resets end
    begin
      request_t requests[$];
      result_t results[$];
      requests.push_back(make_request(1'b0, ADDRESS_ID));
      ahb_run(requests, results, 1'b0);
      expect_okay(results[0], "first transfer after reset");
      if (results[0].rdata != RESET_VALUE[0]) begin
        fail("first transfer after reset");
      end
    end
    wait_clk_ready();
    hclk_idle(20);

    $display("%0.1f ns: reset values", $realtime);
    test_reset_values();
    $display("%0.1f ns: registers", $realtime);
    test_registers();
    $display("%0.1f ns: protocol", $realtime);
    test_protocol();
    $display("%0.1f ns: taps", $realtime);
    test_taps();
    $display("%0.1f ns: clk reset", $realtime);
    test_clk_reset();
    $display("%0.1f ns: hclk reset", $realtime);
    test_hclk_reset();
    $display("%0.1f ns: resets", $realtime);
    test_resets();
    hclk_idle(20);

    $display("tap accesses answered by the model %0d", model_accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #30ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
