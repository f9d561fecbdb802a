// ---------------------------------------------------------------------------
// npdfe_output.sv   two-entry soft symbol queue and handshake
// ---------------------------------------------------------------------------

module npdfe_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        q_push,
  input  logic [15:0] q_data,
  output logic        q_room,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data
);

  // The head entry drives the port directly, so out_data comes from flops.
  logic        head_valid;
  logic [15:0] head_data;
  logic        tail_valid;
  logic [15:0] tail_data;
  logic        pop;

  assign pop = head_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
      tail_valid <= 1'b0;
      tail_data <= '0;
    end else begin
      if (tail_valid) begin
        if (pop) begin
          head_data <= tail_data;
          tail_valid <= 1'b0;
        end
      end else if (head_valid) begin
        if (pop && q_push) begin
          head_data <= q_data;
        end else if (pop) begin
          head_valid <= 1'b0;
        end else if (q_push) begin
          tail_data <= q_data;
          tail_valid <= 1'b1;
        end
      end else if (q_push) begin
        head_data <= q_data;
        head_valid <= 1'b1;
      end
    end
  end

  assign q_room = !tail_valid;
  assign out_valid = head_valid;
  assign out_data = head_data;

  push_with_room: assert property (@(posedge clk) disable iff (!rst_n)
    q_push |-> q_room);

endmodule
