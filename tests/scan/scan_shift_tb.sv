// ---------------------------------------------------------------------------
// scan_shift_tb.sv   shifts patterns through the stitched scan chains
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_NS   = 40.0;
  localparam int  ALTERNATE  = 32;

  // -------------------------------------------------------------------------
  // Block in shift mode
  // -------------------------------------------------------------------------

  logic       clk       = 1'b0;
  logic       hclk      = 1'b0;
  logic [7:0] scan_in   = '0;
  logic [7:0] scan_out;

  // Functional inputs are held at 0 and the resets released, so the start
  // state of every flop is left as the simulator drew it.
`ifdef NPDFE_LONG
  npdfe_long dut (
`else
  npdfe dut (
`endif
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_ready  (),
    .in_data   (12'd0),
    .out_valid (),
    .out_ready (1'b0),
    .out_data  (),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------------
  // Pattern
  // -------------------------------------------------------------------------

  // Each chain gets alternating bits first, in its own phase, and random
  // bits after them.
  function automatic logic [7:0] pattern_bits(int cycle);
    logic [7:0] bits;
    for (int chain = 0; chain < 8; chain++) begin
      bits[chain] = (cycle < ALTERNATE) ? 1'((cycle + chain) % 2) : 1'($urandom);
    end
    return bits;
  endfunction

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  // One line a cycle: the scan inputs at the rising edge and the scan
  // outputs after it, both as binary with chain 7 first.
  task automatic shift(string clock_name, int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern_bits(cycle);
      #(SHIFT_NS / 2.0);
      if (clock_name == "clk") clk = 1'b1;
      else hclk = 1'b1;
      #(SHIFT_NS / 4.0);
      $display("SHIFT %s %0d %b %b", clock_name, cycle, scan_in, scan_out);
      #(SHIFT_NS / 4.0);
      clk  = 1'b0;
      hclk = 1'b0;
    end
  endtask

  int cycles = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= ALTERNATE) begin
      $error("+cycles=N must give more than %0d shift cycles", ALTERNATE);
      $finish;
    end
    #(SHIFT_NS);
    $display("START %b", scan_out);
    shift("clk", cycles);
    shift("hclk", cycles);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
