// ---------------------------------------------------------------------------
// npdfe_xcheck_tb.sv   unknown control outputs after reset, four states
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module npdfe_xcheck_tb;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  localparam real CLK_NS        = 7.5;
  localparam real HCLK_NS       = 10.0;
  localparam real SHIFT_NS      = 40.0;
  localparam real START_NS      = 20.0;
  localparam int  RESET_CYCLES  = 8;
  localparam int  FUNC_CYCLES   = 1500;
  localparam int  SHIFT_CYCLES  = 300;

  // -------------------------------------------------------------------------
  // Block
  // -------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [11:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic [15:0] out_data;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

`ifdef NPDFE_LONG
  npdfe_long dut (
`else
  npdfe dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  real clk_half  = CLK_NS / 2.0;
  real hclk_half = HCLK_NS / 2.0;

  // Both clocks stay low at first, so that the outputs are judged once on
  // the asynchronous action of the resets alone.
  initial begin
    clk = 1'b0;
    #(START_NS);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(START_NS + 1.3);
    forever #(hclk_half) hclk = ~hclk;
  end

  // -------------------------------------------------------------------------
  // Judges
  // -------------------------------------------------------------------------

  // Each output is sampled at the falling edge of its clock while judging is
  // on, and once before the first clock edge.
  bit shift_phase   = 1'b0;
  bit judge_clk     = 1'b0;
  bit judge_hclk    = 1'b0;
  int samples       = 0;
  int unknowns      = 0;
  int reported      = 0;

  task automatic judge(string name, logic [7:0] value, int width);
    string bits;
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (reported < 20) begin
        reported++;
        bits = $sformatf("%b", value);
        $display("%0.1f ns unknown %s = %s", $realtime, name, bits.substr(8 - width, 7));
      end
    end
  endtask

  task automatic judge_clk_outputs();
    judge("in_ready", {7'b0, in_ready}, 1);
    judge("out_valid", {7'b0, out_valid}, 1);
    if (shift_phase) judge("scan_out[6:0]", {1'b0, scan_out[6:0]}, 7);
  endtask

  task automatic judge_hclk_outputs();
    judge("hreadyout", {7'b0, hreadyout}, 1);
    judge("hresp", {7'b0, hresp}, 1);
    if (shift_phase) judge("scan_out[7]", {7'b0, scan_out[7]}, 1);
  endtask

  always @(negedge clk) begin
    if (judge_clk) judge_clk_outputs();
  end

  always @(negedge hclk) begin
    if (judge_hclk) judge_hclk_outputs();
  end

  // -------------------------------------------------------------------------
  // Random traffic
  // -------------------------------------------------------------------------

  bit traffic   = 1'b0;
  int accepted  = 0;
  int delivered = 0;
  int transfers = 0;

  always @(posedge clk) begin
    if (traffic && in_valid === 1'b1 && in_ready === 1'b1) accepted++;
    if (traffic && out_valid === 1'b1 && out_ready === 1'b1) delivered++;
  end

  always @(posedge hclk) begin
    if (traffic && hsel === 1'b1 && htrans[1] === 1'b1 && hreadyout === 1'b1) transfers++;
  end

  // Samples and symbols
  always @(posedge clk) begin
    if (traffic) begin
      in_valid  <= #0.5 ($urandom_range(99) < 60);
      in_data   <= #0.5 12'($urandom);
      out_ready <= #0.5 ($urandom_range(99) < 70);
    end
  end

  // Registers, tap pages, unmapped and unaligned addresses
  function automatic logic [11:0] random_address();
    int choice = $urandom_range(99);
    if (choice < 45) return 12'($urandom_range(7) * 4);
    if (choice < 60) return 12'h400 + 12'($urandom_range(119) * 4);
    if (choice < 70) return 12'h800 + 12'($urandom_range(119) * 4);
    if (choice < 80) return 12'hC00 + 12'($urandom_range(15) * 4);
    if (choice < 90) return 12'($urandom) & 12'hFFC;
    return 12'($urandom);
  endfunction

  // One address phase in each hclk cycle in which the slave is ready. A
  // quarter of the writes carry 0 to 3, so that CTRL takes every mode.
  always @(posedge hclk) begin
    if (traffic && hreadyout === 1'b1) begin
      hwdata     <= #0.5 ($urandom_range(3) == 0) ? 32'($urandom_range(3)) : $urandom;
      hsel       <= #0.5 ($urandom_range(99) < 80);
      htrans     <= #0.5 ($urandom_range(99) < 70) ? 2'b10 : 2'($urandom);
      haddr      <= #0.5 random_address();
      hwrite     <= #0.5 ($urandom_range(99) < 40);
      hsize      <= #0.5 ($urandom_range(99) < 90) ? 3'd2 : 3'($urandom);
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  task automatic inputs_unknown();
    in_valid  = 1'bx;
    in_data   = 'x;
    out_ready = 1'bx;
    hsel      = 1'bx;
    haddr     = 'x;
    htrans    = 'x;
    hwrite    = 1'bx;
    hsize     = 'x;
    hwdata    = 'x;
    scan_in   = 'x;
  endtask

  initial begin
    // Functional mode from an unknown state, both resets asserted
    test_mode = 1'b0;
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    inputs_unknown();

    #(START_NS / 2.0);
    judge_clk_outputs();
    judge_hclk_outputs();
    judge_clk  = 1'b1;
    judge_hclk = 1'b1;

    // Inputs take values before the release, as a bus and a source would.
    repeat (RESET_CYCLES) @(posedge hclk);
    in_valid  = 1'b0;
    out_ready = 1'b0;
    hsel      = 1'b0;
    htrans    = 2'b00;
    haddr     = '0;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    scan_in   = '0;
    @(posedge hclk);
    #0.5 hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #0.5 rst_n = 1'b1;
    traffic = 1'b1;
    repeat (FUNC_CYCLES) @(posedge clk);
    traffic = 1'b0;
    @(posedge hclk);
    #0.5;
    hsel   = 1'b0;
    htrans = 2'b00;

    // Reset in shift mode, then random scan data on both clocks
    judge_clk  = 1'b0;
    judge_hclk = 1'b0;
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    repeat (2) @(posedge clk);
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    clk_half    = SHIFT_NS / 2.0;
    hclk_half   = SHIFT_NS / 2.0;
    shift_phase = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    judge_clk  = 1'b1;
    judge_hclk = 1'b1;
    #0.5;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(posedge clk);
      #0.5 scan_in = 8'($urandom);
    end

    if (unknowns == 0) begin
      $display("XCHECK PASS %0d samples, %0d inputs accepted, %0d symbols, %0d bus transfers",
               samples, accepted, delivered, transfers);
    end else begin
      $display("XCHECK FAIL %0d unknown of %0d samples", unknowns, samples);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
