// ---------------------------------------------------------------------------
// npdfe_ahb.sv   AHB-Lite slave, registers and tap pages
// ---------------------------------------------------------------------------

module npdfe_ahb
  import npdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Configuration
  output logic [1:0]  h_cfg_mode,
  output logic [2:0]  h_cfg_mu_f,
  output logic [3:0]  h_cfg_mu_p,
  output logic [19:0] h_cfg_mse_thresh,
  output logic [3:0]  h_cfg_lock_count,
  output logic [15:0] h_cfg_wdog,
  output logic        h_cfg_write,

  // Tap access
  output logic        h_tap_start,
  output logic        h_tap_write,
  output logic [1:0]  h_tap_sel,
  output logic [7:0]  h_tap_addr,
  output logic [23:0] h_tap_wdata,
  input  logic        h_tap_done,
  input  logic        h_tap_error,
  input  logic [31:0] h_tap_rdata,

  // Status
  input  logic        h_clk_ready,
  input  logic        h_st_halted,
  input  logic        h_st_lock,
  input  logic        h_st_dd_active,
  input  logic [3:0]  h_st_pass_count,
  input  logic [19:0] h_st_mse,
  input  logic [15:0] h_st_fields
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [2:0]  INDEX_ID      = 3'd0;
  localparam logic [2:0]  INDEX_CTRL    = 3'd1;
  localparam logic [2:0]  INDEX_STEP    = 3'd2;
  localparam logic [2:0]  INDEX_LOCKCFG = 3'd3;
  localparam logic [2:0]  INDEX_WDOG    = 3'd4;
  localparam logic [2:0]  INDEX_STATUS  = 3'd5;
  localparam logic [2:0]  INDEX_MSE     = 3'd6;
  localparam logic [2:0]  INDEX_FIELDS  = 3'd7;

  localparam logic [31:0] BLOCK_ID         = 32'h4E504645;
  localparam logic [1:0]  RESET_MODE       = 2'd0;
  localparam logic [2:0]  RESET_MU_F       = 3'd2;
  localparam logic [3:0]  RESET_MU_P       = 4'd10;
  localparam logic [19:0] RESET_MSE_THRESH = 20'h01A00;
  localparam logic [3:0]  RESET_LOCK_COUNT = 4'd2;
  localparam logic [15:0] RESET_WDOG       = 16'h0640;

  localparam int unsigned LOCK_LOST_BIT   = 4;

  localparam logic [7:0]  TAP_WORDS       = 8'(BANK_TAPS);
  localparam logic [7:0]  PREDICTOR_WORDS  = 8'd16;
  localparam logic [1:0]  SEL_PREDICTOR    = 2'd2;
  localparam logic [1:0]  SEL_MBIST        = 2'd3;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------

  logic        take;
  logic [1:0]  page;
  logic [7:0]  word;
  logic        register_hit;
  logic        tap_hit;
  logic        mbist_hit;
  logic        refused;

  logic        tap_wait;
  logic        error_first;
  logic        write_pending;
  logic [2:0]  write_index;
  logic        write_ctrl;
  logic        write_step;
  logic        write_lockcfg;
  logic        write_wdog;

  logic [1:0]  mode_next;
  logic [2:0]  mu_f_next;
  logic [3:0]  mu_p_next;
  logic [19:0] mse_thresh_next;
  logic [3:0]  lock_count_next;
  logic [15:0] wdog_next;
  logic [31:0] read_value;
  logic [31:0] tap_value;

  logic        lock_sync;
  logic        lock_seen;
  logic        lock_before;
  logic        lock_fell;
  logic        lock_lost;
  logic        lock_lost_clear;
  logic        lock_lost_next;

  // -------------------------------------------------------------------------
  // Address phase decode
  // -------------------------------------------------------------------------

  assign take = hsel && hready && htrans[1];
  assign page = haddr[11:10];
  assign word = haddr[9:2];

  assign register_hit = (page == 2'd0) && (haddr[9:5] == 5'd0);

  // The self-test registers live in the clk domain and go through the tap
  // channel
  assign mbist_hit = (page == 2'd0) && (haddr[9:4] == 6'b000100);

  always_comb begin
    case (page)
      2'd1,
      2'd2:    tap_hit = word < TAP_WORDS;
      2'd3:    tap_hit = word < PREDICTOR_WORDS;
      default: tap_hit = 1'b0;
    endcase
  end

  // A word transfer must be aligned, so low address bits other than zero
  // are refused like an unmapped address.
  assign refused = (hsize != 3'd2) || (haddr[1:0] != 2'd0) || !(register_hit || tap_hit || mbist_hit);

  // -------------------------------------------------------------------------
  // Register writes
  // -------------------------------------------------------------------------

  // A write lands at the end of its data phase, and the read of the next
  // transfer is formed from these values so that it sees the write.
  assign write_ctrl = write_pending && (write_index == INDEX_CTRL);
  assign write_step = write_pending && (write_index == INDEX_STEP);
  assign write_lockcfg = write_pending && (write_index == INDEX_LOCKCFG);
  assign write_wdog = write_pending && (write_index == INDEX_WDOG);

  assign mode_next = write_ctrl ? hwdata[1:0] : h_cfg_mode;
  assign mu_f_next = write_step ? hwdata[2:0] : h_cfg_mu_f;
  assign mu_p_next = write_step ? hwdata[11:8] : h_cfg_mu_p;
  assign mse_thresh_next = write_lockcfg ? hwdata[19:0] : h_cfg_mse_thresh;
  assign lock_count_next = write_lockcfg ? hwdata[27:24] : h_cfg_lock_count;
  assign wdog_next = write_wdog ? hwdata[15:0] : h_cfg_wdog;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_cfg_mode <= RESET_MODE;
      h_cfg_mu_f <= RESET_MU_F;
      h_cfg_mu_p <= RESET_MU_P;
      h_cfg_mse_thresh <= RESET_MSE_THRESH;
      h_cfg_lock_count <= RESET_LOCK_COUNT;
      h_cfg_wdog <= RESET_WDOG;
      h_cfg_write <= 1'b0;
    end else begin
      h_cfg_mode <= mode_next;
      h_cfg_mu_f <= mu_f_next;
      h_cfg_mu_p <= mu_p_next;
      h_cfg_mse_thresh <= mse_thresh_next;
      h_cfg_lock_count <= lock_count_next;
      h_cfg_wdog <= wdog_next;
      h_cfg_write <= write_ctrl || write_step || write_lockcfg || write_wdog;
    end
  end

  // -------------------------------------------------------------------------
  // Loss of lock
  // -------------------------------------------------------------------------

  // h_st_lock falls asynchronously when rst_n resets the crossing, so it is
  // taken through two stages before lock_seen, and the fall is found from
  // the two stages after it.
  assign lock_fell = lock_before && !lock_seen;
  assign lock_lost_clear = write_pending && (write_index == INDEX_STATUS) && hwdata[LOCK_LOST_BIT];
  assign lock_lost_next = lock_fell || (lock_lost && !lock_lost_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_sync <= 1'b0;
      lock_seen <= 1'b0;
      lock_before <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      lock_sync <= h_st_lock;
      lock_seen <= lock_sync;
      lock_before <= lock_seen;
      lock_lost <= lock_lost_next;
    end
  end

  // -------------------------------------------------------------------------
  // Register reads
  // -------------------------------------------------------------------------

  always_comb begin
    read_value = 32'd0;
    case (haddr[4:2])
      INDEX_ID:      read_value = BLOCK_ID;
      INDEX_CTRL:    read_value[1:0] = mode_next;
      INDEX_STEP:    begin
        read_value[2:0] = mu_f_next;
        read_value[11:8] = mu_p_next;
      end
      INDEX_LOCKCFG: begin
        read_value[19:0] = mse_thresh_next;
        read_value[27:24] = lock_count_next;
      end
      INDEX_WDOG:    read_value[15:0] = wdog_next;
      INDEX_STATUS:  begin
        read_value[0] = h_st_lock;
        read_value[1] = h_st_dd_active;
        read_value[2] = h_st_halted;
        read_value[3] = h_clk_ready;
        read_value[LOCK_LOST_BIT] = lock_lost_next;
        read_value[11:8] = h_st_pass_count;
      end
      INDEX_MSE:     read_value[19:0] = h_st_mse;
      INDEX_FIELDS:  read_value[15:0] = h_st_fields;
    endcase
  end

  // Coefficients are 24 bits wide, predictor taps 16, and the self-test
  // registers are read as they are
  always_comb begin
    case (h_tap_sel)
      SEL_PREDICTOR: tap_value = {{16{h_tap_rdata[15]}}, h_tap_rdata[15:0]};
      SEL_MBIST:     tap_value = h_tap_rdata;
      default:       tap_value = {{8{h_tap_rdata[23]}}, h_tap_rdata[23:0]};
    endcase
  end

  // -------------------------------------------------------------------------
  // Transfer control
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      tap_wait <= 1'b0;
      error_first <= 1'b0;
      write_pending <= 1'b0;
      write_index <= 3'd0;
      h_tap_start <= 1'b0;
      h_tap_write <= 1'b0;
      h_tap_sel <= 2'd0;
      h_tap_addr <= 8'd0;
    end else begin
      h_tap_start <= 1'b0;
      write_pending <= 1'b0;

      // ERROR, second cycle
      if (error_first) begin
        error_first <= 1'b0;
        hreadyout <= 1'b1;
        hresp <= 1'b1;

      // Tap access waits for the clk domain
      end else if (tap_wait) begin
        if (h_tap_done) begin
          tap_wait <= 1'b0;
          if (h_tap_error) begin
            error_first <= 1'b1;
            hresp <= 1'b1;
          end else begin
            hreadyout <= 1'b1;
            if (!h_tap_write) begin
              hrdata <= tap_value;
            end
          end
        end

      // New address phase
      end else if (take) begin
        hrdata <= 32'd0;
        if (refused) begin
          error_first <= 1'b1;
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (tap_hit || mbist_hit) begin
          tap_wait <= 1'b1;
          hreadyout <= 1'b0;
          hresp <= 1'b0;
          h_tap_start <= 1'b1;
          h_tap_write <= hwrite;
          h_tap_sel <= mbist_hit ? SEL_MBIST : page - 2'd1;
          h_tap_addr <= word;
        end else begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          write_pending <= hwrite;
          write_index <= haddr[4:2];
          if (!hwrite) begin
            hrdata <= read_value;
          end
        end

      // Idle
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  // Write data is valid in the first data-phase cycle, when the crossing
  // takes it together with the start pulse.
  assign h_tap_wdata = hwdata[23:0];

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(h_tap_done && !tap_wait));
      assert (!(error_first && !(hresp && !hreadyout)));
    end
  end

endmodule
