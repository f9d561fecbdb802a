// ---------------------------------------------------------------------------
// npdfe_sram_tp.sv   two-port 256x32 SRAM, read on A, write on B
// ---------------------------------------------------------------------------

module npdfe_sram_tp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        a_men,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_men,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,

  // Self-test
  input  logic        clock_enable,
  input  logic        bist_en,
  input  logic        op_enable,
  input  logic        op_write,
  input  logic [7:0]  op_addr,
  input  logic [2:0]  op_background,
  input  logic        op_polarity,
  input  logic        compare_enable,
  input  logic [2:0]  compare_background,
  input  logic        compare_polarity,
  output logic [31:0] compare_bits
);

  logic        ram_clk;
  logic [31:0] macro_a_dout;
  logic        a_read_q;
  logic [31:0] bist_data;
  logic [31:0] expected;

  // All four clock pins take one gated clock, which stops around a change
  // of the BIST enables because the macro switches its clocks on them.
  npdfe_clock_gate u_cg_ram (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (ram_clk)
  );

  npdfe_mbist_pattern u_write_pattern (
    .background (op_background),
    .polarity   (op_polarity),
    .word       (bist_data)
  );

  // The macro. The test writes on port B and reads on port A, as the
  // design uses them.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    .A_CLK       (ram_clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (ram_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (op_enable && !op_write),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (op_addr),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (ram_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (ram_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (op_enable && op_write),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (op_addr),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // The macro's output changes only in the cycle after a read, so the
  // register loads only then. Clock-to-output takes most of the cycle, so
  // the load is a clock gate on the register and never a multiplexer before
  // it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
    end else begin
      a_read_q <= a_men || (bist_en && op_enable && !op_write);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= 32'd0;
    end else if (a_read_q) begin
      a_rdata <= macro_a_dout;
    end
  end

  // Comparison of a self-test read
  npdfe_mbist_pattern u_expected_pattern (
    .background (compare_background),
    .polarity   (compare_polarity),
    .word       (expected)
  );

  assign compare_bits = {32{compare_enable}} & (a_rdata ^ expected);

  // The macro has no collision handling
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(a_men && b_men && (a_addr == b_addr)));
    end
  end

endmodule
