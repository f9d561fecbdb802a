// ---------------------------------------------------------------------------
// npdfe_cdc.sv   configuration, status and tap-access crossings
// ---------------------------------------------------------------------------

module npdfe_cdc (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_clk_n,
  input  logic        rst_h_n,
  input  logic        rst_xh_n,
  input  logic        test_mode,
  output logic        h_run,

  // hclk side
  input  logic [1:0]  h_cfg_mode,
  input  logic [2:0]  h_cfg_mu_f,
  input  logic [3:0]  h_cfg_mu_p,
  input  logic [19:0] h_cfg_mse_thresh,
  input  logic [3:0]  h_cfg_lock_count,
  input  logic [15:0] h_cfg_wdog,
  input  logic        h_cfg_write,
  input  logic        h_tap_start,
  input  logic        h_tap_write,
  input  logic [1:0]  h_tap_sel,
  input  logic [7:0]  h_tap_addr,
  input  logic [23:0] h_tap_wdata,
  output logic        h_tap_done,
  output logic        h_tap_error,
  output logic [31:0] h_tap_rdata,
  output logic        h_clk_ready,
  output logic        h_st_halted,
  output logic        h_st_lock,
  output logic        h_st_dd_active,
  output logic [3:0]  h_st_pass_count,
  output logic [19:0] h_st_mse,
  output logic [15:0] h_st_fields,

  // clk side
  output logic [1:0]  cfg_mode,
  output logic        cfg_mode_change,
  output logic [2:0]  cfg_mu_f,
  output logic [3:0]  cfg_mu_p,
  output logic [19:0] cfg_mse_thresh,
  output logic [3:0]  cfg_lock_count,
  output logic [15:0] cfg_wdog,
  output logic        tap_start,
  output logic        tap_write,
  output logic [1:0]  tap_sel,
  output logic [7:0]  tap_addr,
  output logic [23:0] tap_wdata,
  input  logic        tap_done,
  input  logic        tap_error,
  input  logic [23:0] tap_rdata,
  input  logic        st_halted,
  input  logic        st_lock,
  input  logic        st_dd_active,
  input  logic [3:0]  st_pass_count,
  input  logic [19:0] st_mse,
  input  logic [15:0] st_fields,

  // Self-test controller
  output logic        mbist_start,
  output logic [5:0]  mbist_mask,
  input  logic        mbist_busy,
  output logic [1:0]  mbist_index,
  input  logic [31:0] mbist_rdata
);

  // -------------------------------------------------------------------------
  // Reset values of the configuration
  // -------------------------------------------------------------------------

  localparam logic [1:0]  MODE_HALT          = 2'd0;
  localparam logic [1:0]  SEL_MBIST          = 2'd3;
  localparam logic [2:0]  RESET_MU_F         = 3'd2;
  localparam logic [3:0]  RESET_MU_P         = 4'd10;
  localparam logic [19:0] RESET_MSE_THRESH   = 20'h01A00;
  localparam logic [3:0]  RESET_LOCK_COUNT   = 4'd2;
  localparam logic [15:0] RESET_WDOG         = 16'h0640;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------

  // clk side
  logic        clk_ready;
  logic        config_request_sync;
  logic        config_ack;
  logic        config_load;
  logic [1:0]  mode_staged;
  logic        tap_request_sync;
  logic        tap_seen;
  logic        tap_new;
  logic        tap_active;
  logic        tap_begin;
  logic        tap_local;
  logic        local_answer;
  logic        local_error;
  logic [31:0] local_rdata;
  logic        start_allowed;
  logic        tap_ack;
  logic        tap_response_error;
  logic [31:0] tap_response_rdata;
  logic        status_ack_sync;
  logic        status_request;
  logic        status_send;
  logic        status_hold_halted;
  logic        status_hold_lock;
  logic        status_hold_dd_active;
  logic [3:0]  status_hold_pass_count;
  logic [19:0] status_hold_mse;
  logic [15:0] status_hold_fields;

  // hclk side
  logic        config_pending;
  logic        config_request;
  logic        config_ack_sync;
  logic        config_want;
  logic        config_busy;
  logic        config_send;
  logic [1:0]  config_hold_mode;
  logic [2:0]  config_hold_mu_f;
  logic [3:0]  config_hold_mu_p;
  logic [19:0] config_hold_mse_thresh;
  logic [3:0]  config_hold_lock_count;
  logic [15:0] config_hold_wdog;
  logic        tap_waiting;
  logic        tap_sent;
  logic        tap_request;
  logic        tap_ack_sync;
  logic        tap_want;
  logic        tap_send;
  logic        tap_answer;
  logic        tap_hold_write;
  logic [1:0]  tap_hold_sel;
  logic [7:0]  tap_hold_addr;
  logic [23:0] tap_hold_wdata;
  logic        tap_open;
  logic        tap_lost;
  logic        status_request_sync;
  logic        status_ack;
  logic        status_load;
  logic        tap_take;
  logic        config_clk;
  logic        tap_hold_clk;
  logic        tap_take_clk;
  logic        status_clk;

  // =========================================================================
  // clk side
  // =========================================================================

  // -------------------------------------------------------------------------
  // hclk domain reset and ready flag
  // -------------------------------------------------------------------------

  // hresetn clears the clk side of the handshakes only on clk edges, so that
  // an access that it abandons never changes a memory or tap input between
  // edges.
  npdfe_sync u_hresetn_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (rst_h_n),
    .q     (h_run)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= h_run;
    end
  end

  // -------------------------------------------------------------------------
  // Configuration receive
  // -------------------------------------------------------------------------

  // The synchronizers on clk have no clear. hresetn holds the hclk toggles
  // at zero for more than two clk edges before h_run rises, so they have
  // emptied by then.
  npdfe_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  assign config_load = h_run && (config_request_sync != config_ack);

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      config_ack <= 1'b0;
    end else if (!h_run) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_request_sync;
    end
  end

  // The copy keeps its own reset, so a reset of the hclk domain alone leaves
  // the configuration in force until the reset configuration arrives.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      mode_staged <= MODE_HALT;
      cfg_mu_f <= RESET_MU_F;
      cfg_mu_p <= RESET_MU_P;
      cfg_mse_thresh <= RESET_MSE_THRESH;
      cfg_lock_count <= RESET_LOCK_COUNT;
      cfg_wdog <= RESET_WDOG;
    end else if (config_load) begin
      mode_staged <= config_hold_mode;
      cfg_mu_f <= config_hold_mu_f;
      cfg_mu_p <= config_hold_mu_p;
      cfg_mse_thresh <= config_hold_mse_thresh;
      cfg_lock_count <= config_hold_lock_count;
      cfg_wdog <= config_hold_wdog;
    end
  end

  // The mode goes through one more local stage so that the change pulse is
  // formed from clk registers alone and rises with the new value.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      cfg_mode <= MODE_HALT;
      cfg_mode_change <= 1'b0;
    end else begin
      cfg_mode <= mode_staged;
      cfg_mode_change <= mode_staged != cfg_mode;
    end
  end

  // -------------------------------------------------------------------------
  // Tap access request and answer
  // -------------------------------------------------------------------------

  npdfe_sync u_tap_request_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (tap_request),
    .q     (tap_request_sync)
  );

  assign tap_new = tap_request_sync != tap_seen;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      tap_seen <= 1'b0;
      tap_begin <= 1'b0;
      tap_active <= 1'b0;
      tap_write <= 1'b0;
      tap_sel <= 2'd0;
      tap_addr <= 8'd0;
      tap_wdata <= 24'd0;
    end else if (!h_run) begin
      tap_seen <= 1'b0;
      tap_begin <= 1'b0;
      tap_active <= 1'b0;
      tap_write <= 1'b0;
      tap_sel <= 2'd0;
      tap_addr <= 8'd0;
      tap_wdata <= 24'd0;
    end else begin
      tap_seen <= tap_request_sync;
      tap_begin <= tap_new;
      if (tap_new) begin
        tap_active <= 1'b1;
        tap_write <= tap_hold_write;
        tap_sel <= tap_hold_sel;
        tap_addr <= tap_hold_addr;
        tap_wdata <= tap_hold_wdata;
      end else if (tap_done || local_answer) begin
        tap_active <= 1'b0;
      end
    end
  end

  // The self-test registers are answered here and never reach the
  // sequencer, and so is every tap access while a test runs, because the
  // data path is then held in reset.
  assign tap_local = (tap_sel == SEL_MBIST) || mbist_busy;
  assign local_answer = tap_begin && tap_local;
  assign tap_start = tap_begin && !tap_local;

  assign start_allowed = (cfg_mode == MODE_HALT) && st_halted && !mbist_busy && (tap_wdata[5:0] != 6'd0);
  assign mbist_start = h_run && local_answer && tap_write && (tap_sel == SEL_MBIST) && (tap_addr[1:0] == 2'd0)
                    && start_allowed;
  assign mbist_mask = tap_wdata[5:0];
  assign mbist_index = tap_addr[1:0];

  assign local_error = (tap_sel != SEL_MBIST)
                    || (tap_write && (tap_addr[1:0] == 2'd0) && !start_allowed);
  assign local_rdata = (tap_sel == SEL_MBIST && !tap_write) ? mbist_rdata : 32'd0;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      tap_ack <= 1'b0;
      tap_response_error <= 1'b0;
      tap_response_rdata <= 32'd0;
    end else if (!h_run) begin
      tap_ack <= 1'b0;
      tap_response_error <= 1'b0;
      tap_response_rdata <= 32'd0;
    end else if (local_answer) begin
      tap_ack <= !tap_ack;
      tap_response_error <= local_error;
      tap_response_rdata <= local_rdata;
    end else if (tap_active && tap_done) begin
      tap_ack <= !tap_ack;
      tap_response_error <= tap_error;
      tap_response_rdata <= {8'd0, tap_rdata};
    end
  end

  // -------------------------------------------------------------------------
  // Status send
  // -------------------------------------------------------------------------

  npdfe_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign status_send = clk_ready && (status_request == status_ack_sync);

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      status_request <= 1'b0;
      status_hold_halted <= 1'b0;
      status_hold_lock <= 1'b0;
      status_hold_dd_active <= 1'b0;
      status_hold_pass_count <= 4'd0;
      status_hold_mse <= 20'd0;
      status_hold_fields <= 16'd0;
    end else if (!h_run) begin
      status_request <= 1'b0;
      status_hold_halted <= 1'b0;
      status_hold_lock <= 1'b0;
      status_hold_dd_active <= 1'b0;
      status_hold_pass_count <= 4'd0;
      status_hold_mse <= 20'd0;
      status_hold_fields <= 16'd0;
    end else if (status_send) begin
      status_request <= !status_request;
      status_hold_halted <= st_halted;
      status_hold_lock <= st_lock;
      status_hold_dd_active <= st_dd_active;
      status_hold_pass_count <= st_pass_count;
      status_hold_mse <= st_mse;
      status_hold_fields <= st_fields;
    end
  end

  // =========================================================================
  // hclk side
  // =========================================================================

  // -------------------------------------------------------------------------
  // Ready flag
  // -------------------------------------------------------------------------

  npdfe_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (rst_xh_n),
    .d     (clk_ready),
    .q     (h_clk_ready)
  );

  // -------------------------------------------------------------------------
  // Configuration send
  // -------------------------------------------------------------------------

  npdfe_sync u_config_ack_sync (
    .clk   (hclk),
    .rst_n (rst_xh_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  assign config_want = config_pending || h_cfg_write;
  assign config_busy = config_request != config_ack_sync;
  assign config_send = config_want && !config_busy && !tap_sent && h_clk_ready;

  // The pending flag resets to 1, so the register values are sent as soon as
  // both sides leave reset.
  always_ff @(posedge hclk or negedge rst_xh_n) begin
    if (!rst_xh_n) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else if (config_send) begin
      config_pending <= 1'b0;
      config_request <= !config_request;
    end else if (h_cfg_write) begin
      config_pending <= 1'b1;
    end
  end

  // Held data has no reset. The clk side can be loading it at the moment
  // hresetn is asserted, and a clear at that moment would be captured half
  // done.
  //
  // The held words of the hclk side load through leaf clock gates. Their
  // loads follow the synchronized handshakes, which synthesis leaves
  // ungated, and otherwise the words would be clocked in every hclk cycle.
  npdfe_clock_gate u_cg_config (
    .clk         (hclk),
    .enable      (config_send),
    .test_enable (test_mode),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_hold_mode <= h_cfg_mode;
    config_hold_mu_f <= h_cfg_mu_f;
    config_hold_mu_p <= h_cfg_mu_p;
    config_hold_mse_thresh <= h_cfg_mse_thresh;
    config_hold_lock_count <= h_cfg_lock_count;
    config_hold_wdog <= h_cfg_wdog;
  end

  // -------------------------------------------------------------------------
  // Tap access send
  // -------------------------------------------------------------------------

  npdfe_sync u_tap_ack_sync (
    .clk   (hclk),
    .rst_n (rst_xh_n),
    .d     (tap_ack),
    .q     (tap_ack_sync)
  );

  // A tap access waits behind any configuration written before it, so the
  // mode it was issued under is in force when it reaches the clk side.
  assign tap_want = tap_waiting || (h_tap_start && h_clk_ready);
  assign tap_send = tap_want && !config_want && !config_busy && !tap_sent && h_clk_ready;
  assign tap_answer = tap_sent && (tap_ack_sync == tap_request);

  always_ff @(posedge hclk or negedge rst_xh_n) begin
    if (!rst_xh_n) begin
      tap_waiting <= 1'b0;
      tap_sent <= 1'b0;
      tap_request <= 1'b0;
    end else begin
      tap_waiting <= tap_want && !tap_send && h_clk_ready;
      if (tap_send) begin
        tap_sent <= 1'b1;
        tap_request <= !tap_request;
      end else if (tap_answer) begin
        tap_sent <= 1'b0;
      end
    end
  end

  // No reset, as for the configuration. An access that finds the clk side
  // not ready ends with ERROR and leaves the fields alone, because after
  // hresetn the clk side can still take them until its own clear.
  npdfe_clock_gate u_cg_tap_hold (
    .clk         (hclk),
    .enable      (h_tap_start && h_clk_ready),
    .test_enable (test_mode),
    .gclk        (tap_hold_clk)
  );

  always_ff @(posedge tap_hold_clk) begin
    tap_hold_write <= h_tap_write;
    tap_hold_sel <= h_tap_sel;
    tap_hold_addr <= h_tap_addr;
    tap_hold_wdata <= h_tap_wdata;
  end

  // -------------------------------------------------------------------------
  // Tap access answer to the slave
  // -------------------------------------------------------------------------

  // These flops stay on the hclk domain reset, because an access must still
  // end with ERROR while the crossing itself is held in reset.
  assign tap_lost = (h_tap_start || tap_open) && !h_clk_ready;

  assign tap_take = (tap_open && tap_answer) || tap_lost;

  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      tap_open <= 1'b0;
      h_tap_done <= 1'b0;
    end else begin
      tap_open <= (tap_open || h_tap_start) && !tap_answer && !tap_lost;
      h_tap_done <= tap_take;
    end
  end

  npdfe_clock_gate u_cg_tap_take (
    .clk         (hclk),
    .enable      (tap_take),
    .test_enable (test_mode),
    .gclk        (tap_take_clk)
  );

  always_ff @(posedge tap_take_clk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      h_tap_error <= 1'b0;
      h_tap_rdata <= 32'd0;
    end else if (tap_open && tap_answer) begin
      h_tap_error <= tap_response_error;
      h_tap_rdata <= tap_response_rdata;
    end else begin
      h_tap_error <= 1'b1;
      h_tap_rdata <= 32'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Status receive
  // -------------------------------------------------------------------------

  npdfe_sync u_status_request_sync (
    .clk   (hclk),
    .rst_n (rst_xh_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  assign status_load = (status_request_sync != status_ack) && h_clk_ready;

  npdfe_clock_gate u_cg_status (
    .clk         (hclk),
    .enable      (status_load),
    .test_enable (test_mode),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_xh_n) begin
    if (!rst_xh_n) begin
      status_ack <= 1'b0;
      h_st_halted <= 1'b0;
      h_st_lock <= 1'b0;
      h_st_dd_active <= 1'b0;
      h_st_pass_count <= 4'd0;
      h_st_mse <= 20'd0;
      h_st_fields <= 16'd0;
    end else begin
      status_ack <= status_request_sync;
      h_st_halted <= status_hold_halted;
      h_st_lock <= status_hold_lock;
      h_st_dd_active <= status_hold_dd_active;
      h_st_pass_count <= status_hold_pass_count;
      h_st_mse <= status_hold_mse;
      h_st_fields <= status_hold_fields;
    end
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  // A new request before the answer would mean the toggles are out of step.
  // The hclk side's reset flips its toggle back, which the clk side may see
  // before h_run falls.
  always_ff @(posedge clk) begin
    if (rst_clk_n && h_run && rst_xh_n) begin
      assert (!(tap_new && tap_active));
    end
  end

  // An answer with no access open would be a stale one
  always_ff @(posedge hclk) begin
    if (rst_h_n && rst_xh_n) begin
      assert (!(tap_answer && !tap_open));
      assert (!(h_tap_start && tap_open));
    end
  end

endmodule
