// ---------------------------------------------------------------------------
// mbist_ram_1p.sv   single-port macro model with planted faults
// ---------------------------------------------------------------------------

// Stands in for the kit's model under the same name and pins. The port is
// selected by A_BIST_EN as in the kit's model, clock included.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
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
  input  logic [31:0] A_BIST_BM
);

  import mbist_memory_pkg::*;

  fault_memory memory = new();
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [7:0]  address;
  logic [31:0] data;
  logic [31:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge A_CLK) begin
    memory.clock_edges++;
  end

  always @(posedge clock) begin
    if (enable && write) begin
      memory.write(address, data, mask);
      memory.note(0, 1'b1, address, data, A_BIST_EN);
      if (read) begin
        A_DOUT <= memory.read(address);
      end
    end else if (enable && read) begin
      A_DOUT <= memory.read(address);
      memory.note(0, 1'b0, address, '0, A_BIST_EN);
    end
  end

endmodule
