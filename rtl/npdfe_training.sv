// ---------------------------------------------------------------------------
// npdfe_training.sv   field-sync reference, MSE test, lock and watchdog
// ---------------------------------------------------------------------------

module npdfe_training
  import npdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cfg_mode,
  input  logic [19:0] cfg_mse_thresh,
  input  logic [3:0]  cfg_lock_count,
  input  logic [15:0] cfg_wdog,
  input  logic        smp_accept,
  input  logic        smp_field,
  input  logic        sym_take,
  input  logic [1:0]  sym_mode,
  input  logic        pass_after_halt,
  output logic        sym_ref_valid,
  output logic        sym_ref_neg,
  output logic        sym_adapt,
  output logic        sym_field,
  input  logic        ep_valid,
  input  logic [9:0]  ep,
  output logic        st_lock,
  output logic        st_dd_active,
  output logic [3:0]  st_pass_count,
  output logic [19:0] st_mse,
  output logic [15:0] st_fields
);

  // A pending flag is at most about 100 symbols ahead of the symbol count,
  // so indices of 10 bits that wrap still compare correctly.
  localparam int INDEX_BITS = 10;

  localparam logic [9:0] PN511_FIRST      = 10'd4;
  localparam logic [9:0] PN511_LAST       = 10'd514;
  localparam logic [9:0] PN63_FIRST       = 10'd515;
  localparam logic [9:0] PN63_LAST        = 10'd577;
  localparam logic [9:0] PN63_THIRD_FIRST = 10'd641;
  localparam logic [9:0] FIELD_LAST       = 10'd703;
  localparam logic [8:0] PN511_PRELOAD    = 9'b010000000;
  localparam logic [5:0] PN63_PRELOAD     = 6'b100111;

  // -------------------------------------------------------------------------
  // Sample and symbol indices
  // -------------------------------------------------------------------------

  logic [INDEX_BITS-1:0] sample_count;
  logic [INDEX_BITS-1:0] symbol_count;
  logic [INDEX_BITS-1:0] field_symbol;
  logic                  field_pending;
  logic                  field_seen;
  logic                  field_start;

  assign field_seen = smp_accept && smp_field;
  assign field_start = field_pending && (symbol_count == field_symbol);

  // A new flag replaces a pending one that has not been reached.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      symbol_count <= '0;
      field_symbol <= '0;
      field_pending <= 1'b0;
    end else begin
      if (smp_accept) begin
        sample_count <= sample_count + 1'b1;
      end
      if (sym_take) begin
        symbol_count <= symbol_count + 1'b1;
      end
      if (field_seen) begin
        field_symbol <= sample_count + INDEX_BITS'(MAIN_TAP);
        field_pending <= 1'b1;
      end else if (sym_take && field_start) begin
        field_pending <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Reference sequence
  // -------------------------------------------------------------------------

  logic       sequence_active;
  logic [9:0] offset;
  logic [9:0] offset_next;
  logic       active_next;
  logic       in_pn511;
  logic       in_pn63;
  logic       has_reference;
  logic       reference_bit;
  logic [8:0] pn511;
  logic [5:0] pn63;

  assign offset_next = field_start ? 10'd0 : offset + 10'd1;
  assign active_next = field_start || (sequence_active && (offset != FIELD_LAST));
  assign in_pn511 = active_next && (offset_next >= PN511_FIRST) && (offset_next <= PN511_LAST);
  assign in_pn63 = active_next
                   && (((offset_next >= PN63_FIRST) && (offset_next <= PN63_LAST))
                       || (offset_next >= PN63_THIRD_FIRST));
  assign has_reference = in_pn511 || in_pn63;
  assign reference_bit = in_pn511 ? pn511[0] : pn63[0];

  // Each register sits at its preload outside its own span, so PN511 starts
  // at offset 4 and both PN63 spans start afresh.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      offset <= '0;
      pn511 <= PN511_PRELOAD;
      pn63 <= PN63_PRELOAD;
    end else if (sym_take) begin
      sequence_active <= active_next;
      offset <= offset_next;
      if (in_pn511) begin
        pn511 <= {pn511[0] ^ pn511[1] ^ pn511[3] ^ pn511[4] ^ pn511[6] ^ pn511[7], pn511[8:1]};
      end else begin
        pn511 <= PN511_PRELOAD;
      end
      if (in_pn63) begin
        pn63 <= {pn63[0] ^ pn63[1], pn63[5:1]};
      end else begin
        pn63 <= PN63_PRELOAD;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Symbol information
  // -------------------------------------------------------------------------

  // A symbol follows the mode of its block's pass. The first symbol of a
  // block in another mode returns the adaptation state to training, and so
  // does the first symbol after a halt has taken effect.
  logic       decision_directed;
  logic [1:0] symbol_mode;
  logic       after_halt;
  logic       mode_switch;
  logic       state_dd;
  logic       adapt;

  assign mode_switch = (sym_mode != symbol_mode) || after_halt;
  assign state_dd = decision_directed && !mode_switch;

  always_comb begin
    adapt = 1'b0;
    if (sym_mode == MODE_DD) begin
      adapt = 1'b1;
    end
    if (sym_mode == MODE_TRAIN) begin
      adapt = state_dd || has_reference;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_mode <= MODE_HALT;
    end else if (sym_take) begin
      symbol_mode <= sym_mode;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_halt <= 1'b0;
    end else if (pass_after_halt) begin
      after_halt <= 1'b1;
    end else if (sym_take) begin
      after_halt <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_ref_valid <= 1'b0;
      sym_ref_neg <= 1'b0;
      sym_adapt <= 1'b0;
      sym_field <= 1'b0;
    end else if (sym_take) begin
      sym_ref_valid <= has_reference;
      sym_ref_neg <= has_reference && !reference_bit;
      sym_adapt <= adapt;
      sym_field <= field_start;
    end
  end

  // -------------------------------------------------------------------------
  // Mean-square error
  // -------------------------------------------------------------------------

  // The sum of 637 squares stays below 637 * 2**18 < 2**28, so the 28-bit
  // sum needs no saturation.
  logic signed [9:0]  error;
  logic signed [19:0] error_square;
  logic [18:0]        square;
  logic               square_valid;
  logic               square_last;
  logic [27:0]        mse_sum;
  logic               test_due;

  assign error = ep;
  assign error_square = error * error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
      square_valid <= 1'b0;
      square_last <= 1'b0;
      mse_sum <= '0;
      test_due <= 1'b0;
    end else begin
      if (ep_valid) begin
        square <= error_square[18:0];
      end
      square_valid <= ep_valid && sym_ref_valid;
      square_last <= ep_valid && sequence_active && (offset == FIELD_LAST);
      if (sym_take && field_start) begin
        mse_sum <= '0;
      end else if (square_valid) begin
        mse_sum <= mse_sum + 28'(square);
      end
      test_due <= square_last;
    end
  end

  // -------------------------------------------------------------------------
  // Watchdog
  // -------------------------------------------------------------------------

  logic [27:0] watchdog_count;
  logic [3:0]  watchdog_low;
  logic [23:0] watchdog_high;
  logic        watchdog_running;
  logic        watchdog_expired;

  assign watchdog_running = (cfg_mode != MODE_HALT);
  assign watchdog_count = {watchdog_high, watchdog_low};
  assign watchdog_expired = watchdog_running
                            && (cfg_wdog != 16'd0)
                            && (watchdog_count >= {cfg_wdog, 12'd0})
                            && !field_seen;

  // The upper bits count on the carry of the lower four, so that their
  // clock runs once in 16 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watchdog_low <= '0;
    end else if (field_seen || watchdog_expired) begin
      watchdog_low <= '0;
    end else if (watchdog_running) begin
      watchdog_low <= watchdog_low + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watchdog_high <= '0;
    end else if (field_seen || watchdog_expired) begin
      watchdog_high <= '0;
    end else if (watchdog_running && (watchdog_low == 4'hF)) begin
      watchdog_high <= watchdog_high + 24'd1;
    end
  end

  // -------------------------------------------------------------------------
  // MSE test, lock and adaptation state
  // -------------------------------------------------------------------------

  logic [19:0] mse_value;
  logic        test_run;
  logic        test_pass;
  logic [3:0]  lock_target;
  logic [3:0]  pass_count_next;
  logic        lock_reached;

  assign mse_value = mse_sum[27:8];
  assign test_run = test_due;
  assign test_pass = mse_value < cfg_mse_thresh;
  assign lock_target = (cfg_lock_count == 4'd0) ? 4'd1 : cfg_lock_count;
  assign pass_count_next = (st_pass_count == 4'd15) ? 4'd15 : st_pass_count + 4'd1;
  assign lock_reached = test_pass && (pass_count_next >= lock_target);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_mse <= '0;
      st_fields <= '0;
      st_pass_count <= '0;
      st_lock <= 1'b0;
    end else begin
      if (test_run) begin
        st_mse <= mse_value;
        st_fields <= st_fields + 16'd1;
      end
      if (watchdog_expired) begin
        st_pass_count <= '0;
        st_lock <= 1'b0;
      end else if (test_run) begin
        st_pass_count <= test_pass ? pass_count_next : 4'd0;
        st_lock <= test_pass ? (st_lock || lock_reached) : 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_directed <= 1'b0;
    end else if ((sym_take && mode_switch) || watchdog_expired) begin
      decision_directed <= 1'b0;
    end else if (test_run && !test_pass) begin
      decision_directed <= 1'b0;
    end else if (test_run && lock_reached && (symbol_mode == MODE_TRAIN)) begin
      decision_directed <= 1'b1;
    end
  end

  assign st_dd_active = (cfg_mode == MODE_DD) || ((cfg_mode == MODE_TRAIN) && decision_directed);

endmodule
