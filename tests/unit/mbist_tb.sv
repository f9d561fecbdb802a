// ---------------------------------------------------------------------------
// mbist_tb.sv   self-test controller against memories with planted faults
// ---------------------------------------------------------------------------

module mbist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mbist_memory_pkg::*;

  localparam int      MEMORIES = 6;
  localparam realtime PERIOD   = 7.5;

  // Edges of a test, counted from the start
  localparam int FIRST_OPERATION = 3;
  localparam int REQUEST_FALL    = 15363;
  localparam int RESTORE_RUN     = 3;
  localparam int RESTORE_END     = 262;

  typedef struct {
    string       name;
    int          memory;
    fault_t      fault;
    int          background;
    int          element;
    int          address;
    logic [31:0] bits;
  } case_t;

  logic                   clk;
  logic                   rst_n;
  logic                   hresetn;
  logic                   h_sync;
  logic                   h_run;
  logic                   test_mode;
  logic                   scan_en;
  logic                   start;
  logic [5:0]             start_mask;
  logic                   busy;
  logic [1:0]             reg_index;
  logic [31:0]            reg_rdata;
  logic                   dp_run;
  logic [5:0]             ram_clock_enable;
  logic [5:0]             ram_bist_en;
  logic                   op_enable;
  logic                   op_write;
  logic [7:0]             op_addr;
  logic [2:0]             op_background;
  logic                   op_polarity;
  logic                   compare_enable;
  logic [2:0]             compare_background;
  logic                   compare_polarity;
  logic [5:0][31:0]       ram_compare;

  fault_memory            memories[MEMORIES];
  logic [MEMORIES-1:0]    pin_enable;
  logic [MEMORIES-1:0]    pin_enable_agree;
  logic [MEMORIES-1:0]    pin_clocks_agree;

  int                     seed;
  int                     errors;
  int                     edge_index;
  int                     tests;
  int                     faults_found;
  int                     enable_changes;
  int                     stopped_edges;
  int                     operations_checked;
  int                     reset_cases;
  int                     hreset_cases;
  int                     controller_edges;
  int                     power_up_enables;

  // Test in progress, as the checker follows it
  logic                   tracking;
  int                     start_edge;
  int                     stop_edge;
  logic [5:0]             tracked_mask;
  logic                   free_running;

  // -------------------------------------------------------------------------
  // Clock, resets and the h_run synchronizer
  // -------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // As in the top: hresetn on two clk flops, cleared by rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_sync <= 1'b0;
      h_run <= 1'b0;
    end else begin
      h_sync <= hresetn;
      h_run <= h_sync;
    end
  end

  // -------------------------------------------------------------------------
  // Controller and memories
  // -------------------------------------------------------------------------

  npdfe_mbist dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .h_run              (h_run),
    .start              (start),
    .start_mask         (start_mask),
    .busy               (busy),
    .reg_index          (reg_index),
    .reg_rdata          (reg_rdata),
    .dp_run             (dp_run),
    .ram_clock_enable   (ram_clock_enable),
    .ram_bist_en        (ram_bist_en),
    .op_enable          (op_enable),
    .op_write           (op_write),
    .op_addr            (op_addr),
    .op_background      (op_background),
    .op_polarity        (op_polarity),
    .compare_enable     (compare_enable),
    .compare_background (compare_background),
    .compare_polarity   (compare_polarity),
    .ram_compare        (ram_compare)
  );

  // Functional ports stay idle, as the data path is held in reset
  for (genvar m = 0; m < 4; m++) begin : g_dly
    logic [31:0] rdata;

    npdfe_sram_sp u_memory (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .men                (1'b0),
      .wen                (1'b0),
      .addr               (8'd0),
      .wdata              (32'd0),
      .rdata              (rdata),
      .clock_enable       (ram_clock_enable[m]),
      .bist_en            (ram_bist_en[m]),
      .op_enable          (op_enable),
      .op_write           (op_write),
      .op_addr            (op_addr),
      .op_background      (op_background),
      .op_polarity        (op_polarity),
      .compare_enable     (compare_enable),
      .compare_background (compare_background),
      .compare_polarity   (compare_polarity),
      .compare_bits       (ram_compare[m])
    );

    assign pin_enable[m] = u_memory.u_ram.A_BIST_EN;
    assign pin_enable_agree[m] = 1'b1;
    assign pin_clocks_agree[m] = u_memory.u_ram.A_CLK === u_memory.u_ram.A_BIST_CLK;

    initial begin
      #0.001;
      memories[m] = u_memory.u_ram.memory;
    end
  end

  for (genvar m = 4; m < 6; m++) begin : g_coef
    logic [31:0] rdata;

    npdfe_sram_tp u_memory (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .a_men              (1'b0),
      .a_addr             (8'd0),
      .a_rdata            (rdata),
      .b_men              (1'b0),
      .b_addr             (8'd0),
      .b_wdata            (32'd0),
      .clock_enable       (ram_clock_enable[m]),
      .bist_en            (ram_bist_en[m]),
      .op_enable          (op_enable),
      .op_write           (op_write),
      .op_addr            (op_addr),
      .op_background      (op_background),
      .op_polarity        (op_polarity),
      .compare_enable     (compare_enable),
      .compare_background (compare_background),
      .compare_polarity   (compare_polarity),
      .compare_bits       (ram_compare[m])
    );

    assign pin_enable[m] = u_memory.u_ram.A_BIST_EN;
    assign pin_enable_agree[m] = u_memory.u_ram.A_BIST_EN === u_memory.u_ram.B_BIST_EN;
    assign pin_clocks_agree[m] = u_memory.u_ram.A_CLK === u_memory.u_ram.A_BIST_CLK
                              && u_memory.u_ram.A_CLK === u_memory.u_ram.B_CLK
                              && u_memory.u_ram.A_CLK === u_memory.u_ram.B_BIST_CLK;

    initial begin
      #0.001;
      memories[m] = u_memory.u_ram.memory;
    end
  end

  // -------------------------------------------------------------------------
  // Reports
  // -------------------------------------------------------------------------

  function automatic void fail(input string message);
    errors++;
    $display("%t FAIL %s", $realtime, message);
    if (errors >= 30) begin
      $display("FAIL mbist_tb: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Enables and clocks at the macros
  // -------------------------------------------------------------------------

  int         clock_edges_before[MEMORIES];
  int         accesses_before[MEMORIES];
  logic       enable_before[MEMORIES];
  logic       enable_changed[MEMORIES];
  logic       clock_ran[MEMORIES];
  int         quiet_edges[MEMORIES];
  logic       scan_before;
  realtime    last_edge_time;

  // A BIST enable switches the macro's clock, so it may change only on an
  // edge that its clock gate held back, and the next edge must be held back
  // too. Scan and test mode force the enables low with the clocks open and
  // are left out.
  always @(posedge clk) begin
    logic scan_now;
    edge_index++;
    last_edge_time = $realtime;
    #0.1;
    scan_now = test_mode || scan_en;
    for (int m = 0; m < MEMORIES; m++) begin
      clock_ran[m] = memories[m].clock_edges != clock_edges_before[m];
      clock_edges_before[m] = memories[m].clock_edges;
      if (!clock_ran[m]) begin
        stopped_edges++;
      end
      if (!pin_enable_agree[m]) begin
        fail($sformatf("memory %0d: port A and port B BIST enables differ", m));
      end
      if (enable_changed[m] && clock_ran[m] && !scan_now && !scan_before) begin
        fail($sformatf("memory %0d: BIST enable changed at edge %0d and the clock ran at the next edge", m,
                       edge_index - 1));
      end
      enable_changed[m] = 1'b0;
      if (pin_enable[m] !== enable_before[m]) begin
        enable_changes++;
        if (clock_ran[m] && !scan_now && !scan_before) begin
          fail($sformatf("memory %0d: BIST enable changed at edge %0d while its clock ran", m, edge_index));
        end
        enable_changed[m] = 1'b1;
      end
      enable_before[m] = pin_enable[m];
      quiet_edges[m] = pin_enable[m] ? 0 : quiet_edges[m] + 1;
    end
    scan_before = scan_now;
  end

  // Between edges only in scan and test mode
  for (genvar m = 0; m < MEMORIES; m++) begin : g_enable_timing
    always @(pin_enable[m]) begin
      if ($realtime != last_edge_time && $realtime > 0 && !test_mode && !scan_en && !scan_before) begin
        fail($sformatf("memory %0d: BIST enable changed between edges", m));
      end
    end
  end

  // Every clock pin of a macro on one clock
  always @(posedge clk or negedge clk) begin
    #0.1;
    for (int m = 0; m < MEMORIES; m++) begin
      if (!pin_clocks_agree[m]) begin
        fail($sformatf("memory %0d: clock pins differ", m));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence of a test
  // -------------------------------------------------------------------------

  // Every edge of a test against the sequence table: the hold of the data
  // path, the enables, the stopped clocks and each operation at the
  // macros' pins. Outside a test every clock runs once its enable has been
  // low for three edges, and no BIST access is made.
  always @(posedge clk) begin
    int          relative;
    int          accesses[MEMORIES];
    logic        selected;
    logic        operating;
    logic        stopped;
    operation_t  op;
    #0.2;
    for (int m = 0; m < MEMORIES; m++) begin
      accesses[m] = memories[m].bist_accesses - accesses_before[m];
      accesses_before[m] = memories[m].bist_accesses;
    end
    relative = edge_index - start_edge;
    operating = tracking && relative >= FIRST_OPERATION && relative <= FIRST_OPERATION + OPERATIONS - 1
                && edge_index <= stop_edge;

    // Controller
    if (tracking) begin
      if (busy !== (edge_index < stop_edge + RESTORE_END)) begin
        fail($sformatf("BUSY %b at edge A + %0d", busy, relative));
      end
      if (dp_run !== (edge_index >= stop_edge + RESTORE_RUN)) begin
        fail($sformatf("data path run %b at edge A + %0d", dp_run, relative));
      end
    end
    if (operating) begin
      op = operation(relative - FIRST_OPERATION);
      operations_checked++;
    end

    // Macros
    for (int m = 0; m < MEMORIES; m++) begin
      selected = tracking && tracked_mask[m];
      if (free_running) begin
        continue;
      end
      if (!selected && quiet_edges[m] >= 3 && !clock_ran[m]) begin
        fail($sformatf("memory %0d: clock stopped outside a test at edge %0d", m, edge_index));
      end
      if (selected) begin
        if (pin_enable[m] !== (relative >= 1 && edge_index <= stop_edge)) begin
          fail($sformatf("memory %0d: BIST enable %b at edge A + %0d", m, pin_enable[m], relative));
        end
        stopped = relative == 1 || relative == 2 || edge_index == stop_edge + 1 || edge_index == stop_edge + 2;
        if (clock_ran[m] === stopped) begin
          fail($sformatf("memory %0d: clock %s at edge A + %0d", m, stopped ? "ran" : "stopped", relative));
        end
      end
      if (selected && operating) begin
        if (accesses[m] != 1) begin
          fail($sformatf("memory %0d: %0d BIST accesses at edge A + %0d", m, accesses[m], relative));
        end else if (memories[m].last_write !== op.write || memories[m].last_address != op.address
                     || (op.write && memories[m].last_data !== op.data)) begin
          fail($sformatf("memory %0d: operation %0d was %s %0d %h, expected %s %0d %h", m,
                         relative - FIRST_OPERATION, memories[m].last_write ? "write" : "read",
                         memories[m].last_address, memories[m].last_data, op.write ? "write" : "read",
                         op.address, op.data));
        end else if (memories[m].last_port != ((m >= 4 && op.write) ? 1 : 0)) begin
          fail($sformatf("memory %0d: operation %0d on port %0d", m, relative - FIRST_OPERATION,
                         memories[m].last_port));
        end
      end else if (accesses[m] != 0) begin
        fail($sformatf("memory %0d: BIST access outside the march at edge %0d", m, edge_index));
      end
    end
  end

  always @(posedge dut.mbist_clk) begin
    controller_edges++;
  end

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  task automatic expect_register(input int index, input logic [31:0] expected, input string when);
    logic [31:0] value;
    reg_index = 2'(index);
    #0.001;
    value = reg_rdata;
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads %h, expected %h", when, 12'h040 + 4 * index, value, expected));
    end
  endtask

  task automatic expect_cleared(input string when);
    for (int index = 0; index < 4; index++) begin
      expect_register(index, '0, when);
    end
  endtask

  function automatic logic [31:0] status_word(input logic busy_bit, input logic done_bit, input logic [5:0] failed,
                                              input logic [5:0] mask);
    logic [31:0] word;
    word = '0;
    word[0] = busy_bit;
    word[1] = done_bit;
    word[2] = |failed;
    word[13:8] = failed;
    word[21:16] = mask;
    return word;
  endfunction

  // -------------------------------------------------------------------------
  // Running a test
  // -------------------------------------------------------------------------

  task automatic start_test(input logic [5:0] mask);
    @(posedge clk);
    #1;
    start = 1'b1;
    start_mask = mask;
    @(posedge clk);
    #0.05;
    start_edge = edge_index;
    stop_edge = edge_index + REQUEST_FALL;
    tracked_mask = mask;
    tracking = 1'b1;
    tests++;
    #0.95;
    start = 1'b0;
    start_mask = $urandom;
  endtask

  // Just after a given edge
  task automatic wait_edge(input int index);
    while (edge_index < index) begin
      @(posedge clk);
      #0.05;
    end
  endtask

  task automatic wait_end();
    int waited;
    waited = 0;
    while (busy && waited < REQUEST_FALL + 2 * RESTORE_END) begin
      @(posedge clk);
      waited++;
    end
    #1;
    if (busy) begin
      fail("the test does not end");
    end
    tracking = 1'b0;
  endtask

  // Planted faults and contents
  task automatic prepare(input fault_t faults[MEMORIES], input logic random_content);
    logic [31:0] content[WORDS];
    for (int m = 0; m < MEMORIES; m++) begin
      for (int word = 0; word < WORDS; word++) begin
        content[word] = random_content ? $urandom : '0;
      end
      memories[m].fault.kind = FAULT_NONE;
      memories[m].fill(content);
      memories[m].plant(faults[m]);
    end
  endtask

  // Expected registers from the reference runs of every selected memory
  task automatic check_results(input logic [5:0] mask, input result_t results[MEMORIES], input string name);
    logic [5:0]  failed;
    int          first;
    logic [31:0] record;
    failed = '0;
    first = -1;
    for (int m = 0; m < MEMORIES; m++) begin
      if (mask[m] && results[m].found) begin
        failed[m] = 1'b1;
        if (first < 0 || results[m].operation < results[first].operation) begin
          first = m;
        end
      end
    end
    record = '0;
    if (first >= 0) begin
      record[2:0] = 3'(first);
      record[3] = first >= 4;
      record[6:4] = 3'(results[first].background);
      record[10:8] = 3'(results[first].element);
      record[23:16] = 8'(results[first].address);
      record[31] = 1'b1;
    end
    expect_register(0, 32'(mask), name);
    expect_register(1, status_word(1'b0, 1'b1, failed, mask), name);
    expect_register(2, record, name);
    expect_register(3, (first >= 0) ? results[first].bits : '0, name);
  endtask

  // One whole test: faults planted, reference runs, the test and its
  // registers
  task automatic run_test(input logic [5:0] mask, input fault_t faults[MEMORIES], input logic random_content,
                          input string name, output result_t results[MEMORIES]);
    prepare(faults, random_content);
    for (int m = 0; m < MEMORIES; m++) begin
      results[m] = march(memories[m]);
    end
    start_test(mask);
    expect_register(0, 32'(mask), {name, ", at the start"});
    expect_register(1, status_word(1'b1, 1'b0, '0, mask), {name, ", at the start"});
    expect_register(2, '0, {name, ", at the start"});
    expect_register(3, '0, {name, ", at the start"});
    wait_end();
    check_results(mask, results, name);
  endtask

  // -------------------------------------------------------------------------
  // Faults
  // -------------------------------------------------------------------------

  function automatic fault_t no_fault();
    fault_t fault;
    fault.kind = FAULT_NONE;
    fault.word = 0;
    fault.bit_index = 0;
    fault.aggressor_word = 0;
    fault.aggressor_bit = 0;
    fault.value = 1'b0;
    fault.rising = 1'b0;
    fault.other = 0;
    fault.floating = '0;
    return fault;
  endfunction

  function automatic fault_t stuck_at(input int word, input int bit_index, input logic value);
    fault_t fault;
    fault = no_fault();
    fault.kind = FAULT_STUCK;
    fault.word = word;
    fault.bit_index = bit_index;
    fault.value = value;
    return fault;
  endfunction

  function automatic fault_t transition(input int word, input int bit_index, input logic rising);
    fault_t fault;
    fault = no_fault();
    fault.kind = FAULT_TRANSITION;
    fault.word = word;
    fault.bit_index = bit_index;
    fault.rising = rising;
    return fault;
  endfunction

  function automatic fault_t coupling(input fault_kind_t kind, input int aggressor_word, input int aggressor_bit,
                                      input logic rising, input int word, input int bit_index,
                                      input logic value);
    fault_t fault;
    fault = no_fault();
    fault.kind = kind;
    fault.aggressor_word = aggressor_word;
    fault.aggressor_bit = aggressor_bit;
    fault.rising = rising;
    fault.word = word;
    fault.bit_index = bit_index;
    fault.value = value;
    return fault;
  endfunction

  function automatic fault_t decoder(input fault_kind_t kind, input int word, input int other);
    fault_t fault;
    fault = no_fault();
    fault.kind = kind;
    fault.word = word;
    fault.other = other;
    return fault;
  endfunction

  function automatic string describe(input fault_t fault);
    case (fault.kind)
      FAULT_STUCK:
        return $sformatf("stuck-at-%0d word %0d bit %0d", fault.value, fault.word, fault.bit_index);
      FAULT_TRANSITION:
        return $sformatf("transition %s word %0d bit %0d", fault.rising ? "up" : "down", fault.word,
                         fault.bit_index);
      FAULT_INVERSION:
        return $sformatf("inversion coupling %0d.%0d %s to %0d.%0d", fault.aggressor_word, fault.aggressor_bit,
                         fault.rising ? "up" : "down", fault.word, fault.bit_index);
      FAULT_IDEMPOTENT:
        return $sformatf("idempotent coupling %0d.%0d %s to %0d.%0d = %0d", fault.aggressor_word,
                         fault.aggressor_bit, fault.rising ? "up" : "down", fault.word, fault.bit_index,
                         fault.value);
      FAULT_NO_WORD:
        return $sformatf("address %0d reaches no word, reads %h", fault.word, fault.floating);
      FAULT_SHARED_WORD:
        return $sformatf("address %0d reaches word %0d", fault.other, fault.word);
      FAULT_TWO_WORDS:
        return $sformatf("address %0d reaches words %0d and %0d", fault.word, fault.word, fault.other);
      default:
        return "no fault";
    endcase
  endfunction

  function automatic case_t fault_case(input string name, input int memory, input fault_t fault,
                                       input int background, input int element, input int address,
                                       input logic [31:0] bits);
    case_t entry;
    entry.name = name;
    entry.memory = memory;
    entry.fault = fault;
    entry.background = background;
    entry.element = element;
    entry.address = address;
    entry.bits = bits;
    return entry;
  endfunction

  // Every kind of fault, each found at the read that
  // March C- first meets it with, on memories cleared to zero
  function automatic void catalogue(ref case_t cases[$]);
    cases.push_back(fault_case("stuck-at 0", 0, stuck_at(17, 5, 1'b0), 0, 2, 17, 32'h0000_0020));
    cases.push_back(fault_case("stuck-at 1", 1, stuck_at(200, 30, 1'b1), 0, 1, 200, 32'h4000_0000));
    cases.push_back(fault_case("transition up", 2, transition(0, 0, 1'b1), 0, 2, 0, 32'h0000_0001));
    cases.push_back(fault_case("transition down", 3, transition(255, 31, 1'b0), 0, 3, 255, 32'h8000_0000));
    cases.push_back(fault_case("inversion, words, aggressor below", 4,
                               coupling(FAULT_INVERSION, 10, 3, 1'b1, 20, 3, 1'b0), 0, 1, 20, 32'h0000_0008));
    cases.push_back(fault_case("inversion, words, aggressor above", 5,
                               coupling(FAULT_INVERSION, 100, 7, 1'b0, 50, 12, 1'b0), 0, 3, 50, 32'h0000_1000));
    cases.push_back(fault_case("idempotent, words, aggressor below, up to 0", 0,
                               coupling(FAULT_IDEMPOTENT, 30, 0, 1'b1, 31, 0, 1'b0), 0, 4, 31, 32'h0000_0001));
    cases.push_back(fault_case("idempotent, words, aggressor below, down to 1", 1,
                               coupling(FAULT_IDEMPOTENT, 60, 9, 1'b0, 61, 9, 1'b1), 0, 5, 61, 32'h0000_0200));
    cases.push_back(fault_case("idempotent, words, aggressor above, up to 1", 2,
                               coupling(FAULT_IDEMPOTENT, 9, 20, 1'b1, 8, 20, 1'b1), 0, 3, 8, 32'h0010_0000));
    cases.push_back(fault_case("idempotent, words, aggressor above, down to 0", 3,
                               coupling(FAULT_IDEMPOTENT, 201, 15, 1'b0, 3, 15, 1'b0), 0, 4, 3, 32'h0000_8000));
    cases.push_back(fault_case("inversion, bits, aggressor below", 4,
                               coupling(FAULT_INVERSION, 77, 2, 1'b1, 77, 9, 1'b0), 0, 2, 77, 32'h0000_0200));
    cases.push_back(fault_case("inversion, bits, aggressor above", 5,
                               coupling(FAULT_INVERSION, 140, 25, 1'b0, 140, 4, 1'b0), 0, 3, 140, 32'h0000_0010));
    cases.push_back(fault_case("idempotent, bits, aggressor below, up to 0", 0,
                               coupling(FAULT_IDEMPOTENT, 5, 0, 1'b1, 5, 1, 1'b0), 0, 2, 5, 32'h0000_0002));
    cases.push_back(fault_case("idempotent, bits, aggressor below, down to 1", 1,
                               coupling(FAULT_IDEMPOTENT, 250, 16, 1'b0, 250, 31, 1'b1), 0, 3, 250, 32'h8000_0000));
    cases.push_back(fault_case("idempotent, bits, aggressor above, up to 1", 2,
                               coupling(FAULT_IDEMPOTENT, 128, 31, 1'b1, 128, 0, 1'b1), 1, 2, 128, 32'h0000_0001));
    cases.push_back(fault_case("idempotent, bits, aggressor above, down to 0", 3,
                               coupling(FAULT_IDEMPOTENT, 64, 8, 1'b0, 64, 7, 1'b0), 1, 2, 64, 32'h0000_0080));
    cases.push_back(fault_case("address on no word", 4, decoder(FAULT_NO_WORD, 33, 0), 0, 2, 33, 32'hFFFF_FFFF));
    cases.push_back(fault_case("two addresses on one word, lower word", 5, decoder(FAULT_SHARED_WORD, 12, 90),
                               0, 1, 90, 32'hFFFF_FFFF));
    cases.push_back(fault_case("two addresses on one word, upper word", 0, decoder(FAULT_SHARED_WORD, 90, 12),
                               0, 1, 90, 32'hFFFF_FFFF));
    cases.push_back(fault_case("one address on two words, upper second", 1, decoder(FAULT_TWO_WORDS, 40, 41),
                               0, 1, 41, 32'hFFFF_FFFF));
    cases.push_back(fault_case("one address on two words, lower second", 2, decoder(FAULT_TWO_WORDS, 41, 40),
                               0, 2, 41, 32'hFFFF_FFFF));
  endfunction

  function automatic fault_t random_fault();
    fault_t fault;
    int     word;
    int     other;
    int     bit_index;
    int     aggressor_bit;
    word = $urandom_range(0, WORDS - 1);
    other = (word + $urandom_range(1, WORDS - 1)) % WORDS;
    bit_index = $urandom_range(0, 31);
    aggressor_bit = (bit_index + $urandom_range(1, 31)) % 32;
    case ($urandom_range(0, 8))
      0: fault = stuck_at(word, bit_index, 1'($urandom));
      1: fault = transition(word, bit_index, 1'($urandom));
      2: fault = coupling(FAULT_INVERSION, other, $urandom_range(0, 31), 1'($urandom), word, bit_index, 1'b0);
      3: fault = coupling(FAULT_IDEMPOTENT, other, $urandom_range(0, 31), 1'($urandom), word, bit_index,
                          1'($urandom));
      4: fault = coupling(FAULT_INVERSION, word, aggressor_bit, 1'($urandom), word, bit_index, 1'b0);
      5: fault = coupling(FAULT_IDEMPOTENT, word, aggressor_bit, 1'($urandom), word, bit_index, 1'($urandom));
      6: begin
        fault = decoder(FAULT_NO_WORD, word, 0);
        fault.floating = $urandom;
      end
      7: fault = decoder(FAULT_SHARED_WORD, word, other);
      default: fault = decoder(FAULT_TWO_WORDS, word, other);
    endcase
    return fault;
  endfunction

  // -------------------------------------------------------------------------
  // Resets during a test
  // -------------------------------------------------------------------------

  // rst_n at a given edge of a test, between two edges. The clocks stop at
  // the assertion, the enables fall at the next edge while both following
  // edges are held back, and the clocks run at the third.
  task automatic reset_during_test(input logic [5:0] mask, input int at, input string name);
    fault_t      faults[MEMORIES];
    int          ran[MEMORIES];
    logic        enabled[MEMORIES];
    foreach (faults[m]) begin
      faults[m] = no_fault();
    end
    prepare(faults, 1'b1);
    start_test(mask);
    wait_edge(start_edge + at);
    #(PERIOD * 0.3);
    tracking = 1'b0;
    rst_n = 1'b0;
    reset_cases++;
    #0.01;
    if (busy !== 1'b0 || dp_run !== 1'b1) begin
      fail($sformatf("%s: BUSY %b and data path run %b in reset", name, busy, dp_run));
    end
    expect_cleared({name, ", in reset"});
    foreach (ran[m]) begin
      ran[m] = memories[m].clock_edges;
      enabled[m] = pin_enable[m];
    end
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk);
      #0.3;
      for (int m = 0; m < MEMORIES; m++) begin
        if (enabled[m] && edge_count < 3 && memories[m].clock_edges != ran[m]) begin
          fail($sformatf("%s: memory %0d clock ran at edge %0d of the reset", name, m, edge_count));
        end
        if (edge_count == 3 && memories[m].clock_edges == ran[m]) begin
          fail($sformatf("%s: memory %0d clock still stopped at the third edge of the reset", name, m));
        end
        if (pin_enable[m] !== 1'b0) begin
          fail($sformatf("%s: memory %0d BIST enable still set at edge %0d of the reset", name, m, edge_count));
        end
        ran[m] = memories[m].clock_edges;
      end
    end
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    expect_cleared({name, ", after the reset"});
  endtask

  // hresetn at a given edge of a test: h_run falls two edges later, and the
  // test ends as at A + 15363 from the first edge that sees it low. A short
  // hresetn, of one clk period, leaves h_run low for that edge alone.
  task automatic hreset_during_test(input logic [5:0] mask, input int at, input logic short_pulse,
                                    input fault_t faults[MEMORIES], input string name);
    int     waited;
    prepare(faults, 1'b1);
    start_test(mask);
    wait_edge(start_edge + at);
    #1;
    hresetn = 1'b0;
    hreset_cases++;
    if (short_pulse) begin
      @(posedge clk);
      #1;
      hresetn = 1'b1;
    end
    @(negedge h_run);

    // The first edge with h_run low is the next one
    #0.05;
    if (edge_index + 1 < stop_edge) begin
      stop_edge = edge_index + 1;
    end
    if (!short_pulse) begin
      repeat ($urandom_range(1, 40)) @(posedge clk);
      #1;
      hresetn = 1'b1;
    end
    waited = 0;
    while (busy && waited < 2 * RESTORE_END + REQUEST_FALL) begin
      @(posedge clk);
      waited++;
    end
    #1;
    tracking = 1'b0;
    if (busy) begin
      fail($sformatf("%s: the test does not end", name));
    end
    while (!h_run) begin
      @(posedge clk);
    end
    #1;
    expect_cleared({name, ", after the test"});
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    fault_t      faults[MEMORIES];
    result_t     results[MEMORIES];
    case_t       cases[$];
    logic [5:0]  mask;
    int          memory;
    int          edges_then[MEMORIES];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);

    errors = 0;
    edge_index = 0;
    tests = 0;
    faults_found = 0;
    enable_changes = 0;
    stopped_edges = 0;
    operations_checked = 0;
    reset_cases = 0;
    hreset_cases = 0;
    controller_edges = 0;
    tracking = 1'b0;
    free_running = 1'b0;
    start_edge = 0;
    stop_edge = 0;
    tracked_mask = '0;
    scan_before = 1'b0;
    last_edge_time = 0;
    foreach (clock_edges_before[m]) begin
      clock_edges_before[m] = 0;
      accesses_before[m] = 0;
      enable_before[m] = 1'b0;
      enable_changed[m] = 1'b0;
      clock_ran[m] = 1'b0;
      quiet_edges[m] = 0;
    end

    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    start = 1'b0;
    start_mask = '0;
    reg_index = '0;

    // The enables have no reset, so a run with random initial values may
    // start with some set. Each must fall on a stopped edge.
    #0.01;
    power_up_enables = 0;
    foreach (enable_before[m]) begin
      enable_before[m] = pin_enable[m];
      power_up_enables += int'(pin_enable[m]);
    end
    #(PERIOD * 4 + 1);
    rst_n = 1'b1;
    #(PERIOD * 2);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    expect_cleared("after reset");

    // Good memories
    foreach (faults[m]) begin
      faults[m] = no_fault();
    end
    foreach (results[m]) begin
      results[m].found = 1'b0;
    end
    run_test(6'h3F, faults, 1'b1, "good memories", results);
    run_test(6'h01, faults, 1'b1, "good memory 0", results);
    run_test(6'h30, faults, 1'b1, "good coefficient memories", results);
    run_test(6'h2A, faults, 1'b0, "good memories 1, 3 and 5", results);

    // Controller clock outside a test
    controller_edges = 0;
    repeat (200) @(posedge clk);
    if (controller_edges != 0) begin
      fail($sformatf("the controller's clock ran on %0d idle edges", controller_edges));
    end

    // Every kind of fault, with the read that finds it
    catalogue(cases);
    foreach (cases[index]) begin
      foreach (faults[m]) begin
        faults[m] = no_fault();
      end
      faults[cases[index].memory] = cases[index].fault;
      run_test(6'h3F, faults, 1'b0, cases[index].name, results);
      memory = cases[index].memory;
      if (!results[memory].found || results[memory].background != cases[index].background
          || results[memory].element != cases[index].element || results[memory].address != cases[index].address
          || results[memory].bits !== cases[index].bits) begin
        fail($sformatf("%s: the reference finds background %0d element %0d address %0d bits %h", cases[index].name,
                       results[memory].background, results[memory].element, results[memory].address,
                       results[memory].bits));
      end
      if (results[memory].found) begin
        faults_found++;
      end
      $display("CASE %-48s memory %0d  background %0d  element %0d  address %3d  bits %h  %s",
               cases[index].name, memory, results[memory].background, results[memory].element,
               results[memory].address, results[memory].bits, describe(cases[index].fault));
    end

    // Random faults, one memory at a time, on random contents
    for (int round = 0; round < 24; round++) begin
      foreach (faults[m]) begin
        faults[m] = no_fault();
      end
      memory = $urandom_range(0, MEMORIES - 1);
      faults[memory] = random_fault();
      mask = 6'($urandom) | (6'd1 << memory);
      run_test(mask, faults, 1'b1, $sformatf("random fault %0d, %s in memory %0d", round,
                                             describe(faults[memory]), memory), results);
      if (!results[memory].found) begin
        fail($sformatf("random fault %0d: %s is not found by the reference", round, describe(faults[memory])));
      end else begin
        faults_found++;
      end
    end

    // Faults in several memories at once: the first failure and every
    // memory's flag, a memory left out of the mask not reported, and the
    // lowest memory taken when two fail on one read
    for (int round = 0; round < 6; round++) begin
      foreach (faults[m]) begin
        faults[m] = ($urandom_range(0, 2) != 0 || round == 1) ? random_fault() : no_fault();
      end
      if (round == 0) begin
        faults[1] = stuck_at(70, 3, 1'b0);
        faults[3] = stuck_at(70, 9, 1'b0);
      end
      mask = (round == 0) ? 6'h3F : (round == 1) ? 6'h15 : 6'($urandom);
      if (mask == '0) begin
        mask = 6'h3F;
      end
      run_test(mask, faults, 1'b1, $sformatf("faults in several memories %0d", round), results);
    end

    // A fault that appears just before the last read, whose comparison is
    // recorded after the requests have fallen
    foreach (faults[m]) begin
      faults[m] = no_fault();
    end
    prepare(faults, 1'b1);
    start_test(6'h3F);
    wait_edge(start_edge + FIRST_OPERATION + OPERATIONS - 2);
    #1;
    memories[4].plant(stuck_at(255, 7, 1'b0));
    wait_end();
    foreach (results[m]) begin
      results[m].found = 1'b0;
    end
    results[4].found = 1'b1;
    results[4].operation = OPERATIONS - 1;
    results[4].background = 5;
    results[4].element = 5;
    results[4].address = 255;
    results[4].bits = 32'h0000_0080;
    check_results(6'h3F, results, "fault at the last read");

    // Resets during a test, in each phase of it
    reset_during_test(6'h3F, 0, "rst_n at the start");
    reset_during_test(6'h3F, 1, "rst_n as the enables rise");
    reset_during_test(6'h15, 2, "rst_n before the first operation");
    reset_during_test(6'h3F, $urandom_range(3, REQUEST_FALL - 1), "rst_n during the march");
    reset_during_test(6'h3F, REQUEST_FALL, "rst_n as the requests fall");
    reset_during_test(6'h3F, REQUEST_FALL + 1, "rst_n as the enables fall");
    reset_during_test(6'h30, REQUEST_FALL + 100, "rst_n during the fill");

    foreach (faults[m]) begin
      faults[m] = no_fault();
    end
    faults[2] = stuck_at(3, 4, 1'b1);
    run_test(6'h3F, faults, 1'b1, "a test after resets", results);

    // hresetn during a test, each with a fault in one memory
    for (int round = 0; round < 7; round++) begin
      foreach (faults[m]) begin
        faults[m] = no_fault();
      end
      faults[$urandom_range(0, MEMORIES - 1)] = random_fault();
      case (round)
        0: hreset_during_test(6'h3F, 0, 1'b0, faults, "hresetn at the start");
        1: hreset_during_test(6'h3F, $urandom_range(3, REQUEST_FALL - 10), 1'b0, faults, "hresetn during the march");
        2: hreset_during_test(6'h0C, $urandom_range(3, REQUEST_FALL - 10), 1'b0, faults,
                              "hresetn during a test of two memories");
        3: hreset_during_test(6'h3F, $urandom_range(3, REQUEST_FALL - 10), 1'b1, faults,
                              "short hresetn during the march");
        4: hreset_during_test(6'h3F, 1, 1'b1, faults, "short hresetn at the start");
        5: hreset_during_test(6'h3F, REQUEST_FALL - 3, 1'b0, faults, "hresetn at the end of the march");
        default: hreset_during_test(6'h3F, REQUEST_FALL + 50, 1'b0, faults, "hresetn during the fill");
      endcase
    end

    // A short hresetn whose first low edge takes the write after a failing
    // read (operation 276, the read of word 10 in element 1). Neither that
    // read's comparison nor one of a read after it may be recorded.
    foreach (faults[m]) begin
      faults[m] = no_fault();
    end
    faults[3] = stuck_at(10, 4, 1'b1);
    hreset_during_test(6'h3F, 1 + 276, 1'b1, faults, "short hresetn after a failing read");

    faults[2] = no_fault();
    faults[5] = transition(128, 16, 1'b0);
    run_test(6'h3F, faults, 1'b1, "a test after hresetn", results);

    // Scan and test mode hold the enables low and run the memory clocks
    start_test(6'h3F);
    free_running = 1'b1;
    tracking = 1'b0;
    repeat (100) @(posedge clk);
    #1;
    scan_en = 1'b1;
    #1;
    if (pin_enable !== '0) begin
      fail($sformatf("BIST enables %b with scan_en set", pin_enable));
    end
    scan_en = 1'b0;
    test_mode = 1'b1;
    #1;
    if (pin_enable !== '0) begin
      fail($sformatf("BIST enables %b with test_mode set", pin_enable));
    end
    foreach (edges_then[m]) begin
      edges_then[m] = memories[m].clock_edges;
    end
    repeat (3) @(posedge clk);
    #1;
    for (int m = 0; m < MEMORIES; m++) begin
      if (memories[m].clock_edges - edges_then[m] != 3) begin
        fail($sformatf("memory %0d: clock stopped with test_mode set", m));
      end
    end
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    test_mode = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    free_running = 1'b0;
    expect_cleared("after scan and test mode");

    $display("FIGURE tests %0d", tests);
    $display("FIGURE faults_found %0d", faults_found);
    $display("FIGURE operations_checked %0d", operations_checked);
    $display("FIGURE enable_changes %0d", enable_changes);
    $display("FIGURE stopped_edges %0d", stopped_edges);
    $display("FIGURE resets_during_test %0d", reset_cases);
    $display("FIGURE hresets_during_test %0d", hreset_cases);
    $display("FIGURE enables_set_at_power_up %0d", power_up_enables);

    if (tests == 0 || faults_found == 0 || operations_checked == 0 || enable_changes == 0 || reset_cases == 0
        || hreset_cases == 0) begin
      $display("FAIL mbist_tb: a case was never reached");
    end else if (errors == 0) begin
      $display("PASS mbist_tb");
    end else begin
      $display("FAIL mbist_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
