// ---------------------------------------------------------------------------
// npdfe_ffe_acc.sv   shared FFE accumulators and block output buffer
// ---------------------------------------------------------------------------

module npdfe_ffe_acc
  import npdfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LANES-1:0][PROD_W-1:0]  product0,
  input  logic [LANES-1:0][PROD_W-1:0]  product1,
  input  logic                          acc_valid,
  input  logic                          acc_first,
  input  logic                          acc_last,
  input  logic [1:0]                    pass_mode,
  output logic                          acc_hold,
  output logic                          sym_valid,
  output logic [Y_W-1:0]                sym_y,
  output logic [1:0]                    sym_mode,
  input  logic                          sym_take
);

  localparam int COUNT_W = $clog2(LANES + 1);
  localparam int SHIFTED_W = ACC_W - Y_SHIFT;

  // The rounding half of rshr is added with the first products, so the
  // finished sum only needs its low bits dropped.
  localparam logic [ACC_W-1:0] ROUNDING = ACC_W'(1) << (Y_SHIFT - 1);

  function automatic logic [Y_W-1:0] saturate(input logic [ACC_W-1:0] sum);
    logic [SHIFTED_W-1:0] shifted;
    shifted = sum[ACC_W-1:Y_SHIFT];
    if (shifted[SHIFTED_W-1:Y_W-1] == {(SHIFTED_W - Y_W + 1){shifted[SHIFTED_W-1]}}) begin
      return shifted[Y_W-1:0];
    end
    if (shifted[SHIFTED_W-1]) begin
      return {1'b1, {(Y_W - 1){1'b0}}};
    end
    return {1'b0, {(Y_W - 1){1'b1}}};
  endfunction

  logic [LANES-1:0][ACC_W-1:0]  acc;
  logic                         add_valid;
  logic                         add_first;
  logic                         add_last;
  logic                         finished;
  logic                         result_ready;
  logic                         buffer_free;
  logic                         transfer;
  logic [LANES-1:0][Y_W-1:0]    buffer;
  logic [COUNT_W-1:0]           count;
  logic [1:0]                   acc_mode;

  // -------------------------------------------------------------------------
  // Accumulators
  // -------------------------------------------------------------------------

  // The controls arrive one cycle ahead and are registered here, next to
  // the adders that they select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_last <= 1'b0;
    end else begin
      add_valid <= acc_valid;
      add_first <= acc_first;
      add_last <= acc_last;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [ACC_W-1:0] addend0;
    logic [ACC_W-1:0] addend1;
    logic [ACC_W-1:0] base;

    assign addend0 = ACC_W'(signed'(product0[lane]));
    assign addend1 = ACC_W'(signed'(product1[lane]));
    assign base = add_first ? ROUNDING : acc[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc[lane] <= '0;
      end else if (add_valid) begin
        acc[lane] <= base + addend0 + addend1;
      end
    end

  end

  // A block keeps the mode in force when its pass started, so a later mode
  // change never reaches the symbols of a pass that has already run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_mode <= MODE_HALT;
    end else if (add_valid && add_first) begin
      acc_mode <= pass_mode;
    end
  end

  // -------------------------------------------------------------------------
  // Hand-over to the buffer
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= add_valid && add_last;
    end
  end

  // A finished block that finds the buffer still in use is held in the
  // accumulators. No pass may start until it has moved on.
  assign result_ready = finished || acc_hold;
  assign buffer_free = (count == '0);
  assign transfer = result_ready && buffer_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_hold <= 1'b0;
    end else begin
      acc_hold <= result_ready && !buffer_free;
    end
  end

  // -------------------------------------------------------------------------
  // Block output buffer, oldest first
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      count <= '0;
      sym_valid <= 1'b0;
      sym_mode <= MODE_HALT;
    end else if (transfer) begin
      sym_mode <= acc_mode;
      for (int lane = 0; lane < LANES; lane++) begin
        buffer[lane] <= saturate(acc[lane]);
      end
      count <= COUNT_W'(LANES);
      sym_valid <= 1'b1;
    end else if (sym_take && sym_valid) begin
      buffer <= {{Y_W{1'b0}}, buffer[LANES-1:1]};
      count <= count - 1'b1;
      sym_valid <= (count != COUNT_W'(1));
    end
  end

  assign sym_y = buffer[0];

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(acc_hold && add_valid));
      assert (!(sym_take && !sym_valid));
    end
  end

endmodule
