// ---------------------------------------------------------------------------
// npdfe_predictor.sv   noise predictor, slicer and predictor LMS
// ---------------------------------------------------------------------------

module npdfe_predictor
  import npdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_mu_p,
  input  logic        sym_valid,
  input  logic [11:0] sym_y,
  output logic        sym_take,
  input  logic        sym_ref_valid,
  input  logic        sym_ref_neg,
  input  logic        sym_adapt,
  input  logic        sym_field,
  output logic        ep_valid,
  output logic [9:0]  ep,
  output logic        err_valid,
  output logic        err_sign,
  output logic        err_adapt,
  input  logic        q_room,
  output logic        q_push,
  output logic [15:0] q_data,
  output logic        pred_busy,
  input  logic [3:0]  ptap_addr,
  input  logic        ptap_we,
  input  logic [15:0] ptap_wdata,
  output logic [15:0] ptap_rdata
);

  localparam int MULTIPLIERS = 3;
  localparam int HISTORY     = PRED_TAPS + 1;
  localparam int STAGED      = PRED_TAPS - 2;
  // Half a unit of rshr(sum, 14), added once to every partial sum.
  localparam logic signed [29:0] ROUND = 30'sd8192;

  // -------------------------------------------------------------------------
  // Saturation
  // -------------------------------------------------------------------------

  function automatic logic signed [11:0] limit_12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end
    if (value < -16'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [9:0] limit_10(input logic signed [12:0] value);
    if (value > 13'sd511) begin
      return 10'sd511;
    end
    if (value < -13'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  function automatic logic signed [15:0] limit_16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sd32767;
    end
    if (value < -21'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  // phase[c] is high in cycle c (1 to 12) of a slot, and no bit is high
  // while idle. Cycle 0 of a slot is the cycle of sym_take itself.
  logic [12:1]        phase;
  logic               stale;
  logic signed [15:0] tap [PRED_TAPS];
  logic signed [15:0] tap_next [STAGED];
  logic signed [9:0]  residual [HISTORY];
  logic signed [9:0]  residual_new;
  logic signed [9:0]  error_new;
  logic signed [9:0]  error_old;
  logic               adapt_new;
  logic               adapt_old;
  logic signed [11:0] symbol;
  logic signed [11:0] soft_value;
  logic [2:0]         level;
  logic               field_flag;
  logic               report;
  logic               sign_new;
  logic signed [25:0] product [MULTIPLIERS];
  logic signed [29:0] partial_sum;

  // -------------------------------------------------------------------------
  // Slot control
  // -------------------------------------------------------------------------

  logic slot_free;
  logic refresh;

  assign slot_free = !(|phase[11:1]);
  assign sym_take = sym_valid && q_room && slot_free && !stale;

  // After a tap write the partial sum of the next symbol is stale, so the
  // older products are formed again (cycles 7 to 12) before the next take.
  assign refresh = sym_valid && slot_free && stale;

  assign pred_busy = sym_take || refresh || (|phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      stale <= 1'b0;
    end else begin
      phase <= {phase[11:7], phase[6] || refresh, phase[5:1], sym_take};
      if (ptap_we) begin
        stale <= 1'b1;
      end else if (refresh) begin
        stale <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Multiplier operands
  // -------------------------------------------------------------------------

  // Operands of multiplier j in slot cycle c, all read from registers:
  //   idle and cycle 0  b[1] * residual[0] (j = 0), ep[n-1] * residual[j]
  //   cycles 1 to 5     ep[n-1] * residual[3c+j]
  //   cycles 7 to 11    b[3(c-7)+2+j] * residual[3(c-7)+1+j]
  // The history shifts at the end of cycle 6, so residual[k] holds w[n-1-k]
  // up to cycle 6 and w[n-k] after it.
  logic signed [15:0] wide_operand [MULTIPLIERS];
  logic signed [9:0]  narrow_operand [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] product_load;

  // The phases are one-hot, so each operand is an AND-OR of registers.
  logic select_first;
  logic select_update;

  assign select_first = !(|phase[5:1]) && !(|phase[11:7]);
  assign select_update = |phase[5:1];

  always_comb begin
    for (int j = 0; j < MULTIPLIERS; j++) begin
      wide_operand[j] = {16{select_first || select_update}} & 16'(error_old);
      narrow_operand[j] = {10{select_first}} & residual[j];
    end
    wide_operand[0] = ({16{select_first}} & tap[0]) | ({16{select_update}} & 16'(error_old));

    for (int c = 1; c <= 5; c++) begin
      for (int j = 0; j < MULTIPLIERS; j++) begin
        if (3 * c + j < HISTORY) begin
          narrow_operand[j] = narrow_operand[j] | ({10{phase[c]}} & residual[3 * c + j]);
        end
      end
    end

    for (int c = 7; c <= 11; c++) begin
      for (int j = 0; j < MULTIPLIERS; j++) begin
        wide_operand[j] = wide_operand[j] | ({16{phase[c]}} & tap[3 * (c - 7) + 1 + j]);
        narrow_operand[j] = narrow_operand[j] | ({10{phase[c]}} & residual[3 * (c - 7) + 1 + j]);
      end
    end
  end

  always_comb begin
    product_load = '0;
    if (sym_take) begin
      product_load = 3'b111;
    end
    if (|phase[4:1] || |phase[11:7]) begin
      product_load = 3'b111;
    end
    if (phase[5]) begin
      product_load = 3'b011;
    end
  end

  // -------------------------------------------------------------------------
  // Multipliers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < MULTIPLIERS; j++) begin
        product[j] <= '0;
      end
    end else begin
      for (int j = 0; j < MULTIPLIERS; j++) begin
        if (product_load[j]) begin
          product[j] <= wide_operand[j] * narrow_operand[j];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Prediction and soft symbol (cycle 1)
  // -------------------------------------------------------------------------

  logic signed [29:0] prediction_sum;
  logic signed [11:0] prediction;
  logic signed [12:0] soft_wide;

  assign prediction_sum = partial_sum + 30'(product[0]);
  assign prediction = limit_12(prediction_sum[29:14]);
  assign soft_wide = 13'(symbol) - 13'(prediction);

  // Products of cycles 7 to 11 are added one cycle later, the last ones in
  // cycle 12. That cycle is also cycle 0 of the next slot at full rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
    end else if (phase[8]) begin
      partial_sum <= ROUND + 30'(product[0]) + 30'(product[1]) + 30'(product[2]);
    end else if (|phase[12:9]) begin
      partial_sum <= partial_sum + 30'(product[0]) + 30'(product[1]) + 30'(product[2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
      soft_value <= '0;
    end else begin
      if (sym_take) begin
        symbol <= sym_y;
      end
      if (phase[1]) begin
        soft_value <= limit_12(16'(soft_wide));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Slicer, residual and error (cycle 2)
  // -------------------------------------------------------------------------

  logic signed [4:0]  coarse;
  logic signed [2:0]  clamped;
  logic signed [3:0]  decision;
  logic signed [3:0]  target;
  logic signed [12:0] target_scaled;
  logic signed [12:0] residual_wide;
  logic signed [12:0] error_wide;

  assign coarse = soft_value[11:7];

  always_comb begin
    clamped = coarse[2:0];
    if (coarse > 5'sd3) begin
      clamped = 3'sd3;
    end
    if (coarse < -5'sd4) begin
      clamped = -3'sd4;
    end
  end

  assign decision = {clamped, 1'b1};

  always_comb begin
    target = decision;
    if (sym_ref_valid) begin
      target = sym_ref_neg ? -4'sd5 : 4'sd5;
    end
  end

  assign target_scaled = {{3{target[3]}}, target, 6'd0};
  assign residual_wide = 13'(symbol) - target_scaled;
  assign error_wide = 13'(soft_value) - target_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_new <= '0;
      error_new <= '0;
      sign_new <= 1'b0;
      adapt_new <= 1'b0;
      level <= '0;
      field_flag <= 1'b0;
      report <= 1'b0;
    end else begin
      if (phase[2]) begin
        residual_new <= limit_10(residual_wide);
        error_new <= limit_10(error_wide);
        sign_new <= residual_wide[12];
        adapt_new <= sym_adapt;
        level <= {~clamped[2], clamped[1:0]};
        field_flag <= sym_field;
      end
      report <= phase[2];
    end
  end

  // -------------------------------------------------------------------------
  // Outputs (cycle 3)
  // -------------------------------------------------------------------------

  assign q_push = report;
  assign q_data = {field_flag, level, soft_value};
  assign ep_valid = report;
  assign ep = error_new;
  assign err_valid = report;
  assign err_sign = sign_new;
  assign err_adapt = adapt_new;

  // -------------------------------------------------------------------------
  // Tap update (cycles 1 to 6)
  // -------------------------------------------------------------------------

  // In cycle c the product of multiplier j from cycle c-1 updates tap
  // b[3(c-1)+j]. Taps 1 to 14 wait in tap_next, taps 15 and 16 are formed
  // in cycle 6, and all 16 change together at the end of cycle 6.
  // b + rshr(v, s) is computed as ((2b + 1) + ((2v) >>> s)) >>> 1, which
  // needs one adder. Update products are 20 bits wide (10 x 10).
  logic [3:0]         update_mu_p;
  logic signed [15:0] update_base [MULTIPLIERS];
  logic signed [16:0] update_twice [MULTIPLIERS];
  logic signed [20:0] update_product [MULTIPLIERS];
  logic signed [20:0] update_step [MULTIPLIERS];
  logic signed [21:0] update_sum [MULTIPLIERS];
  logic signed [15:0] update_result [MULTIPLIERS];

  always_comb begin
    for (int j = 0; j < MULTIPLIERS; j++) begin
      update_base[j] = '0;
    end
    for (int c = 1; c <= 6; c++) begin
      for (int j = 0; j < MULTIPLIERS; j++) begin
        if ((3 * (c - 1) + j >= 1) && (3 * (c - 1) + j <= PRED_TAPS)) begin
          update_base[j] = update_base[j] | ({16{phase[c]}} & tap[3 * (c - 1) + j - 1]);
        end
      end
    end

    for (int j = 0; j < MULTIPLIERS; j++) begin
      update_twice[j] = {update_base[j], 1'b1};
      update_product[j] = {product[j][19:0], 1'b0};
      update_step[j] = update_product[j] >>> update_mu_p;
      update_sum[j] = 22'(update_twice[j]) + 22'(update_step[j]);
      update_result[j] = limit_16(update_sum[j][21:1]);
    end
  end

  // MU_P is taken with the symbol and held for the slot, so that the 16
  // updates formed in cycles 1 to 6 use one step size when the
  // configuration changes during the slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_mu_p <= '0;
    end else if (sym_take) begin
      update_mu_p <= cfg_mu_p;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGED; k++) begin
        tap_next[k] <= '0;
      end
    end else begin
      for (int c = 1; c <= 5; c++) begin
        if (phase[c]) begin
          for (int j = 0; j < MULTIPLIERS; j++) begin
            if ((3 * (c - 1) + j >= 1) && (3 * (c - 1) + j <= STAGED)) begin
              tap_next[3 * (c - 1) + j - 1] <= update_result[j];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PRED_TAPS; k++) begin
        tap[k] <= '0;
      end
    end else if (ptap_we) begin
      tap[ptap_addr] <= ptap_wdata;
    end else if (phase[6] && adapt_old) begin
      for (int k = 0; k < STAGED; k++) begin
        tap[k] <= tap_next[k];
      end
      tap[PRED_TAPS - 2] <= update_result[0];
      tap[PRED_TAPS - 1] <= update_result[1];
    end
  end

  assign ptap_rdata = tap[ptap_addr];

  // -------------------------------------------------------------------------
  // Residual history and previous error (cycle 6)
  // -------------------------------------------------------------------------

  // w[n] waits in residual_new until cycle 6, because the updates read
  // w[n-17] from the oldest entry up to cycle 5.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < HISTORY; k++) begin
        residual[k] <= '0;
      end
      error_old <= '0;
      adapt_old <= 1'b0;
    end else if (phase[6]) begin
      residual[0] <= residual_new;
      for (int k = 1; k < HISTORY; k++) begin
        residual[k] <= residual[k - 1];
      end
      error_old <= error_new;
      adapt_old <= adapt_new;
    end
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  take_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    sym_take |-> slot_free);

  write_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    ptap_we |-> slot_free && !sym_take);

endmodule
