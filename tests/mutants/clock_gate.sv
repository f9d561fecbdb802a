// ---------------------------------------------------------------------------
// clock_gate.sv   kit clock gate as clock AND enable
// ---------------------------------------------------------------------------

// The latch of the cell holds the enable while the clock is high, so the
// gated clock rises exactly on the clock edges that find it high. The
// harness turns every register behind this AND into a register on the
// clock that holds its state while enable is low.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  (* keep *) logic enable;

  assign enable = GATE || SCE;
  assign GCLK = CLK && enable;

endmodule
