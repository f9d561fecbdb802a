// ---------------------------------------------------------------------------
// sram_read_tb.sv   read registers of the memory wrappers
// ---------------------------------------------------------------------------

module sram_read_tb;

  logic        clk;
  logic        rst_n;

  // Single-port wrapper
  logic        men;
  logic        wen;
  logic [7:0]  addr;
  logic [31:0] wdata;
  logic [31:0] rdata;

  // Two-port wrapper
  logic        a_men;
  logic [7:0]  a_addr;
  logic [31:0] a_rdata;
  logic        b_men;
  logic [7:0]  b_addr;
  logic [31:0] b_wdata;

  npdfe_sram_sp single (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (men),
    .wen   (wen),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata),
    .test_mode          (1'b0),
    .clock_enable       (1'b1),
    .bist_en            (1'b0),
    .op_enable          (1'b0),
    .op_write           (1'b0),
    .op_addr            (8'd0),
    .op_background      (3'd0),
    .op_polarity        (1'b0),
    .compare_enable     (1'b0),
    .compare_background (3'd0),
    .compare_polarity   (1'b0),
    .compare_bits       ()
  );

  npdfe_sram_tp dual (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_men   (a_men),
    .a_addr  (a_addr),
    .a_rdata (a_rdata),
    .b_men   (b_men),
    .b_addr  (b_addr),
    .b_wdata (b_wdata),
    .test_mode          (1'b0),
    .clock_enable       (1'b1),
    .bist_en            (1'b0),
    .op_enable          (1'b0),
    .op_write           (1'b0),
    .op_addr            (8'd0),
    .op_background      (3'd0),
    .op_polarity        (1'b0),
    .compare_enable     (1'b0),
    .compare_background (3'd0),
    .compare_polarity   (1'b0),
    .compare_bits       ()
  );

  // Reference contents, what each macro output holds, and what each read
  // register must show
  logic [31:0] single_words [256];
  logic [31:0] dual_words [256];
  logic [31:0] single_dout;
  logic [31:0] dual_dout;
  logic [31:0] single_expected;
  logic [31:0] dual_expected;
  logic        single_read;
  logic        dual_read;
  int          checks;
  int          errors;
  int          idle_cycles;
  int          write_cycles;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // The register loads in the cycle after a read, and only then
  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      if (single.read_q !== single_read) begin
        fail($sformatf("single-port load enable %b after a cycle with read %b", single.read_q, single_read));
      end
      if (dual.a_read_q !== dual_read) begin
        fail($sformatf("two-port load enable %b after a cycle with read %b", dual.a_read_q, dual_read));
      end
      if (rdata !== single_expected) begin
        fail($sformatf("single-port read register %h, expected %h", rdata, single_expected));
      end
      if (a_rdata !== dual_expected) begin
        fail($sformatf("two-port read register %h, expected %h", a_rdata, dual_expected));
      end
    end
  end

  // The reference takes each edge with the inputs driven before it
  task automatic edge_model();
    @(posedge clk);
    if (single_read) begin
      single_expected = single_dout;
    end
    if (dual_read) begin
      dual_expected = dual_dout;
    end
    single_read = men && !wen;
    dual_read = a_men;
    if (men && !wen) begin
      single_dout = single_words[addr];
    end
    if (a_men) begin
      dual_dout = dual_words[a_addr];
    end
    if (men && wen) begin
      single_words[addr] = wdata;
    end
    if (b_men) begin
      dual_words[b_addr] = b_wdata;
    end
    #1;
  endtask

  initial begin
    checks = 0;
    errors = 0;
    idle_cycles = 0;
    write_cycles = 0;
    rst_n = 1'b0;
    men = 1'b0;
    wen = 1'b0;
    addr = '0;
    wdata = '0;
    a_men = 1'b0;
    a_addr = '0;
    b_men = 1'b0;
    b_addr = '0;
    b_wdata = '0;
    single_read = 1'b0;
    dual_read = 1'b0;
    single_dout = '0;
    dual_dout = '0;
    single_expected = '0;
    dual_expected = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Fill both memories, one word a cycle
    for (int word = 0; word < 256; word++) begin
      men = 1'b1;
      wen = 1'b1;
      addr = word;
      wdata = $urandom;
      a_men = 1'b0;
      b_men = 1'b1;
      b_addr = word;
      b_wdata = $urandom;
      edge_model();
    end

    // Random reads, writes and idle cycles
    for (int cycle = 0; cycle < 20000; cycle++) begin
      men = ($urandom_range(0, 3) != 0);
      wen = men && ($urandom_range(0, 2) == 0);
      addr = $urandom;
      wdata = $urandom;
      a_men = ($urandom_range(0, 2) != 0);
      a_addr = $urandom;
      b_men = ($urandom_range(0, 3) == 0);
      b_addr = $urandom;
      if (a_men && b_men && (a_addr == b_addr)) begin
        b_addr = a_addr + 8'd1;
      end
      b_wdata = $urandom;
      if (!men) begin
        idle_cycles++;
      end
      if (men && wen) begin
        write_cycles++;
      end
      edge_model();
    end

    if (idle_cycles < 1000 || write_cycles < 1000) begin
      fail($sformatf("too few idle (%0d) or write (%0d) cycles", idle_cycles, write_cycles));
    end
    if (errors == 0) begin
      $display("PASS sram_read_tb %0d checks, %0d idle and %0d write cycles", checks, idle_cycles, write_cycles);
    end else begin
      $display("FAIL sram_read_tb %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
