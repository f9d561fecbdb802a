// ---------------------------------------------------------------------------
// npdfe_sram_sp.sv   single-port 256x32 SRAM with registered read data
// ---------------------------------------------------------------------------

module npdfe_sram_sp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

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
  logic [31:0] macro_dout;
  logic        read_q;
  logic [31:0] bist_data;
  logic [31:0] expected;

  // Both clock pins take one gated clock, which stops around a change of
  // the BIST enable because the macro switches its clock on that pin.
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

  // The macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
    .A_CLK       (ram_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (ram_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (op_enable),
    .A_BIST_WEN  (op_write),
    .A_BIST_REN  (~op_write),
    .A_BIST_ADDR (op_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}})
  );

  // The macro's output changes only in the cycle after a read, so the
  // register loads only then. Clock-to-output takes most of the cycle, so
  // the load is a clock gate on the register and never a multiplexer before
  // it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= (men && !wen) || (bist_en && op_enable && !op_write);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else if (read_q) begin
      rdata <= macro_dout;
    end
  end

  // Comparison of a self-test read
  npdfe_mbist_pattern u_expected_pattern (
    .background (compare_background),
    .polarity   (compare_polarity),
    .word       (expected)
  );

  assign compare_bits = {32{compare_enable}} & (rdata ^ expected);

endmodule
