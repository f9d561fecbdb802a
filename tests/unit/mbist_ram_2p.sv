// ---------------------------------------------------------------------------
// mbist_ram_2p.sv   two-port macro model with planted faults
// ---------------------------------------------------------------------------

// Stands in for the kit's model under the same name and pins. Each port is
// selected by its own BIST enable as in the kit's model, clock included.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import mbist_memory_pkg::*;

  fault_memory memory = new();

  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_address;
  logic [31:0] a_data;
  logic [31:0] a_mask;
  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [7:0]  b_address;
  logic [31:0] b_data;
  logic [31:0] b_mask;

  // Port A
  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Port B
  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  always @(posedge A_CLK) begin
    memory.clock_edges++;
  end

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory.write(a_address, a_data, a_mask);
      memory.note(0, 1'b1, a_address, a_data, A_BIST_EN);
      if (a_read) begin
        A_DOUT <= memory.read(a_address);
      end
    end else if (a_enable && a_read) begin
      A_DOUT <= memory.read(a_address);
      memory.note(0, 1'b0, a_address, '0, A_BIST_EN);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory.write(b_address, b_data, b_mask);
      memory.note(1, 1'b1, b_address, b_data, B_BIST_EN);
      if (b_read) begin
        B_DOUT <= memory.read(b_address);
      end
    end else if (b_enable && b_read) begin
      B_DOUT <= memory.read(b_address);
      memory.note(1, 1'b0, b_address, '0, B_BIST_EN);
    end
  end

endmodule
