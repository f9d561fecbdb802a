// ---------------------------------------------------------------------------
// npdfe_sram_tp.sv   two-port 256x32 SRAM, read on A, write on B
// ---------------------------------------------------------------------------

module npdfe_sram_tp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_men,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_men,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata
);

  logic [31:0] macro_a_dout;
  logic        a_read_q;

  // The macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // The macro's output changes only in the cycle after a read, so the
  // register loads only then. Clock-to-output takes most of the cycle, so
  // the load is a clock gate on the register and never a multiplexer before
  // it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
    end else begin
      a_read_q <= a_men;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= 32'd0;
    end else if (a_read_q) begin
      a_rdata <= macro_a_dout;
    end
  end

  // The macro has no collision handling
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(a_men && b_men && (a_addr == b_addr)));
    end
  end

endmodule
