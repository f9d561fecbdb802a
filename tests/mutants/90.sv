// ---------------------------------------------------------------------------
// 90.sv   invariants that carry the proof of survivor 90
// ---------------------------------------------------------------------------

module npdfe_survivor_90
  import npdfe_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  // Stage of the delay line in which a finished block leaves the
  // accumulators
  localparam int FINISH = FIRST_PRODUCT + 1;

  // Start from reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  (* keep *) logic assume_reset;

  assign assume_reset = !first || !rst_n;

  // Signs owed to the ring: LANES for every pass started, one less for
  // every sign written, modulo the four entries. They are the symbols of
  // the blocks not yet in the buffer, those in the buffer and the one that
  // the predictor has taken but not reported.
  logic [1:0] lag;
  int owed;
  int blocks;
  int outstanding;

  assign lag = u_sequencer.pass_number - u_sequencer.err_block;
  assign owed = (LANES * int'(lag) + 4 * LANES - int'(u_sequencer.err_position)) % (4 * LANES);
  assign blocks = int'(u_sequencer.pass_active) + $countones(u_sequencer.last_d[FINISH:1]) + int'(u_acc.acc_hold);
  assign outstanding = LANES * blocks + int'(u_acc.count)
                     + int'(u_predictor.phase[1] || u_predictor.phase[2] || u_predictor.report);

  (* keep *) logic check_owed;

  assign check_owed = (owed == outstanding);

  // Ring entries apart from the pointer agree
  logic [3:0][LANES-1:0] pointer;

  always_comb begin
    pointer = '0;
    pointer[u_sequencer.err_block][u_sequencer.err_position] = 1'b1;
  end

  (* keep *) logic check_ring;
  (* keep *) logic check_position;

  assign check_ring = ((u_sequencer.ring_adapt ^ u_sequencer.u_shadow.u_mutant.ring_adapt) & ~pointer) == '0;
  assign check_position = u_sequencer.err_position < LANE_INDEX_W'(LANES);

  // Reads of the ring never meet the pointer
  (* keep *) logic check_read_apply;
  (* keep *) logic check_read_signs;

  assign check_read_apply = !(u_sequencer.start_now && u_sequencer.err_block == u_sequencer.pass_number + 2'd1);
  assign check_read_signs = !(u_sequencer.first_d[WINDOW_LOAD] && u_sequencer.err_block == u_sequencer.pass_number);

  // Accumulator controls follow the sequencer's delay line
  (* keep *) logic check_add_valid;
  (* keep *) logic check_add_first;
  (* keep *) logic check_add_last;
  (* keep *) logic check_finished;
  (* keep *) logic check_last_active;
  (* keep *) logic check_first_active;
  (* keep *) logic check_start_active;
  (* keep *) logic check_count;
  (* keep *) logic check_hold;

  assign check_add_valid = u_acc.add_valid == u_sequencer.active_d[FIRST_PRODUCT];
  assign check_add_first = u_acc.add_first == u_sequencer.first_d[FIRST_PRODUCT];
  assign check_add_last = u_acc.add_last == u_sequencer.last_d[FIRST_PRODUCT];
  assign check_finished = u_acc.finished == u_sequencer.last_d[FINISH];
  assign check_last_active = (u_sequencer.last_d & ~u_sequencer.active_d) == '0;
  assign check_first_active = (u_sequencer.first_d & ~u_sequencer.active_d) == '0;
  assign check_start_active = !u_sequencer.pass_start || u_sequencer.pass_active;
  assign check_count = u_acc.sym_valid == (u_acc.count != '0) && u_acc.count <= LANES;
  assign check_hold = !u_acc.acc_hold || (!u_sequencer.pass_active && u_sequencer.last_d[FINISH:1] == '0);

  // One block at a time in the tail, and a pass beside it started after it
  (* keep *) logic check_tail;

  always_comb begin
    check_tail = $countones(u_sequencer.last_d[FINISH:1]) <= 1;
    for (int k = 1; k <= FINISH; k++) begin
      if (u_sequencer.last_d[k] && u_sequencer.pass_active && u_sequencer.pass_k > ADDR_W'(k - 1)) begin
        check_tail = 1'b0;
      end
    end
  end

  // A pass that starts beside the tail of the one before starts with the
  // buffer empty, and only that block can fill it
  (* keep *) logic check_overlap;

  assign check_overlap = !(u_sequencer.pass_active && (|u_sequencer.last_d[FINISH:1]))
                      || (u_acc.count == '0 && !u_acc.acc_hold);

  // Gated clocks run while their unit holds work
  (* keep *) logic check_gate_tail;
  (* keep *) logic check_gate_buffer;
  (* keep *) logic check_gate_hold;
  (* keep *) logic check_gate_slot;
  (* keep *) logic check_report;
  (* keep *) logic check_phase;

  assign check_gate_tail = !(|u_sequencer.active_d) || u_sequencer.cg_acc;
  assign check_gate_buffer = !u_acc.sym_valid || (u_sequencer.cg_acc && u_sequencer.cg_pred);
  assign check_gate_hold = !u_acc.acc_hold || u_sequencer.cg_acc;
  assign check_gate_slot = !(|u_predictor.phase) || u_sequencer.cg_pred;
  assign check_report = u_predictor.report == u_predictor.phase[3];
  assign check_phase = $countones(u_predictor.phase[11:1]) <= 1;

endmodule
