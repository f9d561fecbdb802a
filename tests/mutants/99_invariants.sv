// ---------------------------------------------------------------------------
// 99_invariants.sv   checks that carry the proof of survivor 99
// ---------------------------------------------------------------------------

module npdfe_survivor_99_invariants
  import npdfe_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  // Start from reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  (* keep *) logic assume_reset;

  assign assume_reset = !first || !rst_n;

  // The two write enables may differ only while the predictor, their only
  // reader, is held in reset
  (* keep *) logic check_write_enable;

  assign check_write_enable = !u_predictor.rst_n
                           || (u_sequencer.u_shadow.u_mutant.ptap_we == u_sequencer.ptap_we);

endmodule
