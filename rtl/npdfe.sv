// ---------------------------------------------------------------------------
// npdfe.sv   noise-predictive decision-feedback equalizer, top level
// ---------------------------------------------------------------------------

module npdfe
  import npdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,

  input  logic        hclk,
  input  logic        hresetn,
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

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------

  // Resets and gated clocks
  logic                          rst_clk_n;
  logic                          rst_dp_n;
  logic                          rst_h_n;
  logic                          rst_xh_n;
  logic                          rst_both_n;
  logic                          h_run;
  logic                          bank0_clk;
  logic                          bank1_clk;
  logic                          update0_clk;
  logic                          update1_clk;
  logic                          acc_clk;
  logic                          pred_clk;
  logic                          cg_bank0;
  logic                          cg_bank1;
  logic                          cg_update0;
  logic                          cg_update1;
  logic                          cg_acc;
  logic                          cg_pred;

  // Delay lines
  logic                          dly_men;
  logic                          dly_wen;
  logic [ADDR_W-1:0]             dly_addr_f0;
  logic [ADDR_W-1:0]             dly_addr_f1;
  logic [ADDR_W-1:0]             dly_addr_u0;
  logic [ADDR_W-1:0]             dly_addr_u1;
  logic [WORD_W-1:0]             dly_wdata;
  logic [WORD_W-1:0]             dly_rdata_f0;
  logic [WORD_W-1:0]             dly_rdata_f1;
  logic [WORD_W-1:0]             dly_rdata_u0;
  logic [WORD_W-1:0]             dly_rdata_u1;

  // Writer and sequencer
  logic                          pass_start;
  logic [1:0]                    pass_mode;
  logic                          pass_after_halt;
  logic                          block_accepted;
  logic                          block_stored;
  logic                          fill_active;
  logic [ADDR_W-1:0]             fill_addr;
  logic                          dly_read;
  logic [ADDR_W-1:0]             read_addr_f0;
  logic [ADDR_W-1:0]             read_addr_f1;
  logic [ADDR_W-1:0]             read_addr_u0;
  logic [ADDR_W-1:0]             read_addr_u1;
  logic                          next_load;
  logic [WORD_INDEX_W-1:0]       next_index;
  logic                          window_load;
  logic                          window_shift;
  logic                          window_odd;

  // Coefficient memories
  logic [1:0]                    coef_men;
  logic [ADDR_W-1:0]             coef_addr;
  logic [WORD_W-1:0]             coef_word0;
  logic [WORD_W-1:0]             coef_word1;
  logic                          coef_apply;
  logic [ADDR_W-1:0]             coef_index;
  logic [LANES-1:0]              sign_adapt;
  logic [LANES-1:0]              sign_neg;
  logic [MU_F_W-1:0]             update_mu_f;
  logic [1:0]                    host_write;
  logic [ADDR_W-1:0]             host_addr;
  logic [COEF_W-1:0]             host_data0;
  logic [COEF_W-1:0]             host_data1;
  logic                          coef_b_men0;
  logic                          coef_b_men1;
  logic [ADDR_W-1:0]             coef_b_addr0;
  logic [ADDR_W-1:0]             coef_b_addr1;
  logic [WORD_W-1:0]             coef_b_wdata0;
  logic [WORD_W-1:0]             coef_b_wdata1;

  // Products, accumulators and block output buffer
  logic [LANES-1:0][PROD_W-1:0]  product0;
  logic [LANES-1:0][PROD_W-1:0]  product1;
  logic                          acc_valid;
  logic                          acc_first;
  logic                          acc_last;
  logic                          acc_hold;
  logic                          sym_valid;
  logic [Y_W-1:0]                sym_y;
  logic [1:0]                    sym_mode;
  logic                          sym_take;

  // Predictor, training and output queue
  logic                          smp_accept;
  logic                          smp_field;
  logic                          sym_ref_valid;
  logic                          sym_ref_neg;
  logic                          sym_adapt;
  logic                          sym_field;
  logic                          ep_valid;
  logic [9:0]                    ep;
  logic                          err_valid;
  logic                          err_sign;
  logic                          err_adapt;
  logic                          q_room;
  logic                          q_push;
  logic [15:0]                   q_data;
  logic                          pred_busy;
  logic [3:0]                    ptap_addr;
  logic                          ptap_we;
  logic [PTAP_W-1:0]             ptap_wdata;
  logic [PTAP_W-1:0]             ptap_rdata;

  // Configuration, tap access and status, clk side
  logic [1:0]                    cfg_mode;
  logic                          cfg_mode_change;
  logic [MU_F_W-1:0]             cfg_mu_f;
  logic [3:0]                    cfg_mu_p;
  logic [19:0]                   cfg_mse_thresh;
  logic [3:0]                    cfg_lock_count;
  logic [15:0]                   cfg_wdog;
  logic                          tap_start;
  logic                          tap_write;
  logic [1:0]                    tap_sel;
  logic [ADDR_W-1:0]             tap_addr;
  logic [COEF_W-1:0]             tap_wdata;
  logic                          tap_done;
  logic                          tap_error;
  logic [COEF_W-1:0]             tap_rdata;
  logic                          st_halted;
  logic                          st_lock;
  logic                          st_dd_active;
  logic [3:0]                    st_pass_count;
  logic [19:0]                   st_mse;
  logic [15:0]                   st_fields;

  // hclk side
  logic [1:0]                    h_cfg_mode;
  logic [2:0]                    h_cfg_mu_f;
  logic [3:0]                    h_cfg_mu_p;
  logic [19:0]                   h_cfg_mse_thresh;
  logic [3:0]                    h_cfg_lock_count;
  logic [15:0]                   h_cfg_wdog;
  logic                          h_cfg_write;
  logic                          h_tap_start;
  logic                          h_tap_write;
  logic [1:0]                    h_tap_sel;
  logic [7:0]                    h_tap_addr;
  logic [23:0]                   h_tap_wdata;
  logic                          h_tap_done;
  logic                          h_tap_error;
  logic [31:0]                   h_tap_rdata;
  logic                          h_clk_ready;
  logic                          h_st_halted;
  logic                          h_st_lock;
  logic                          h_st_dd_active;
  logic [3:0]                    h_st_pass_count;
  logic [19:0]                   h_st_mse;
  logic [15:0]                   h_st_fields;

  // Memory self-test
  logic                          mbist_start;
  logic [5:0]                    mbist_mask;
  logic                          mbist_busy;
  logic [1:0]                    mbist_index;
  logic [31:0]                   mbist_rdata;
  logic                          dp_run;
  logic [5:0]                    ram_clock_enable;
  logic [5:0]                    ram_bist_en;
  logic                          op_enable;
  logic                          op_write;
  logic [ADDR_W-1:0]             op_addr;
  logic [2:0]                    op_background;
  logic                          op_polarity;
  logic                          compare_enable;
  logic [2:0]                    compare_background;
  logic                          compare_polarity;
  logic [5:0][WORD_W-1:0]        ram_compare;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Reset synchronizers
  // -------------------------------------------------------------------------

  assign rst_both_n = rst_n && hresetn;

  npdfe_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n)
  );

  // The bus releases hresetn on an hclk edge, as AHB-Lite requires, so the
  // hclk domain takes it directly. A synchronizer would lose a transfer in
  // the first cycle after the release.
  assign rst_h_n = hresetn;

  // Either reset clears the hclk side of the crossings. hresetn reaches the
  // clk domain only as data, through a synchronizer in the crossing unit.
  npdfe_reset_sync u_rst_xh (
    .clk       (hclk),
    .rst_in_n  (rst_both_n),
    .test_mode (test_mode),
    .rst_out_n (rst_xh_n)
  );

  // The self-test holds the data path in reset from its start until the
  // memories run on their functional ports again. The output queue, the
  // memory wrappers and the crossing unit stay on rst_clk_n, and scan sees
  // rst_clk_n alone.
  //
  // Synthesis warns that two clk registers meet in this reset. They never
  // change on one edge: dp_run is held at 1 while rst_clk_n is low, so it
  // can fall only on an edge at which rst_clk_n stays high, and rst_clk_n
  // falls only asynchronously.
  assign rst_dp_n = rst_clk_n && (dp_run || test_mode);

  // -------------------------------------------------------------------------
  // Root clock gates
  // -------------------------------------------------------------------------

  npdfe_clock_gate u_cg_bank0 (
    .clk         (clk),
    .enable      (cg_bank0),
    .test_enable (test_mode),
    .gclk        (bank0_clk)
  );

  npdfe_clock_gate u_cg_bank1 (
    .clk         (clk),
    .enable      (cg_bank1),
    .test_enable (test_mode),
    .gclk        (bank1_clk)
  );

  npdfe_clock_gate u_cg_update0 (
    .clk         (clk),
    .enable      (cg_update0),
    .test_enable (test_mode),
    .gclk        (update0_clk)
  );

  npdfe_clock_gate u_cg_update1 (
    .clk         (clk),
    .enable      (cg_update1),
    .test_enable (test_mode),
    .gclk        (update1_clk)
  );

  npdfe_clock_gate u_cg_acc (
    .clk         (clk),
    .enable      (cg_acc),
    .test_enable (test_mode),
    .gclk        (acc_clk)
  );

  npdfe_clock_gate u_cg_pred (
    .clk         (clk),
    .enable      (cg_pred),
    .test_enable (test_mode),
    .gclk        (pred_clk)
  );

  // -------------------------------------------------------------------------
  // Delay-line writer and sequencer
  // -------------------------------------------------------------------------

  npdfe_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_dp_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .smp_accept     (smp_accept),
    .smp_field      (smp_field),
    .pass_start     (pass_start),
    .block_accepted (block_accepted),
    .block_stored   (block_stored),
    .fill_active    (fill_active),
    .fill_addr      (fill_addr),
    .dly_read       (dly_read),
    .read_addr_f0   (read_addr_f0),
    .read_addr_f1   (read_addr_f1),
    .read_addr_u0   (read_addr_u0),
    .read_addr_u1   (read_addr_u1),
    .dly_men        (dly_men),
    .dly_wen        (dly_wen),
    .dly_addr_f0    (dly_addr_f0),
    .dly_addr_f1    (dly_addr_f1),
    .dly_addr_u0    (dly_addr_u0),
    .dly_addr_u1    (dly_addr_u1),
    .dly_wdata      (dly_wdata)
  );

  npdfe_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_dp_n),
    .h_run           (h_run),
    .cfg_mode        (cfg_mode),
    .cfg_mode_change (cfg_mode_change),
    .cfg_mu_f        (cfg_mu_f),
    .fill_active     (fill_active),
    .fill_addr       (fill_addr),
    .block_accepted  (block_accepted),
    .block_stored    (block_stored),
    .pass_start      (pass_start),
    .pass_mode       (pass_mode),
    .pass_after_halt (pass_after_halt),
    .dly_read        (dly_read),
    .read_addr_f0    (read_addr_f0),
    .read_addr_f1    (read_addr_f1),
    .read_addr_u0    (read_addr_u0),
    .read_addr_u1    (read_addr_u1),
    .next_load       (next_load),
    .next_index      (next_index),
    .window_load     (window_load),
    .window_shift    (window_shift),
    .window_odd      (window_odd),
    .coef_men        (coef_men),
    .coef_addr       (coef_addr),
    .coef_word0      (coef_word0),
    .coef_word1      (coef_word1),
    .coef_apply      (coef_apply),
    .coef_index      (coef_index),
    .sign_adapt      (sign_adapt),
    .sign_neg        (sign_neg),
    .update_mu_f     (update_mu_f),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_data0      (host_data0),
    .host_data1      (host_data1),
    .acc_valid       (acc_valid),
    .acc_first       (acc_first),
    .acc_last        (acc_last),
    .acc_hold        (acc_hold),
    .sym_valid       (sym_valid),
    .sym_take        (sym_take),
    .err_valid       (err_valid),
    .err_sign        (err_sign),
    .err_adapt       (err_adapt),
    .pred_busy       (pred_busy),
    .ptap_addr       (ptap_addr),
    .ptap_we         (ptap_we),
    .ptap_wdata      (ptap_wdata),
    .ptap_rdata      (ptap_rdata),
    .tap_start       (tap_start),
    .tap_write       (tap_write),
    .tap_sel         (tap_sel),
    .tap_addr        (tap_addr),
    .tap_wdata       (tap_wdata),
    .tap_done        (tap_done),
    .tap_error       (tap_error),
    .tap_rdata       (tap_rdata),
    .cg_bank0        (cg_bank0),
    .cg_bank1        (cg_bank1),
    .cg_update0      (cg_update0),
    .cg_update1      (cg_update1),
    .cg_acc          (cg_acc),
    .cg_pred         (cg_pred),
    .st_halted       (st_halted)
  );

  // -------------------------------------------------------------------------
  // Memories
  // -------------------------------------------------------------------------

  npdfe_sram_sp u_dly_f0 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .test_mode          (test_mode),
    .men                (dly_men),
    .wen                (dly_wen),
    .addr               (dly_addr_f0),
    .wdata              (dly_wdata),
    .rdata              (dly_rdata_f0),
    .clock_enable       (ram_clock_enable[0]),
    .bist_en            (ram_bist_en[0]),
    .op_enable          (op_enable),
    .op_write           (op_write),
    .op_addr            (op_addr),
    .op_background      (op_background),
    .op_polarity        (op_polarity),
    .compare_enable     (compare_enable),
    .compare_background (compare_background),
    .compare_polarity   (compare_polarity),
    .compare_bits       (ram_compare[0])
  );

  npdfe_sram_sp u_dly_f1 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .test_mode          (test_mode),
    .men                (dly_men),
    .wen                (dly_wen),
    .addr               (dly_addr_f1),
    .wdata              (dly_wdata),
    .rdata              (dly_rdata_f1),
    .clock_enable       (ram_clock_enable[1]),
    .bist_en            (ram_bist_en[1]),
    .op_enable          (op_enable),
    .op_write           (op_write),
    .op_addr            (op_addr),
    .op_background      (op_background),
    .op_polarity        (op_polarity),
    .compare_enable     (compare_enable),
    .compare_background (compare_background),
    .compare_polarity   (compare_polarity),
    .compare_bits       (ram_compare[1])
  );

  npdfe_sram_sp u_dly_u0 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .test_mode          (test_mode),
    .men                (dly_men),
    .wen                (dly_wen),
    .addr               (dly_addr_u0),
    .wdata              (dly_wdata),
    .rdata              (dly_rdata_u0),
    .clock_enable       (ram_clock_enable[2]),
    .bist_en            (ram_bist_en[2]),
    .op_enable          (op_enable),
    .op_write           (op_write),
    .op_addr            (op_addr),
    .op_background      (op_background),
    .op_polarity        (op_polarity),
    .compare_enable     (compare_enable),
    .compare_background (compare_background),
    .compare_polarity   (compare_polarity),
    .compare_bits       (ram_compare[2])
  );

  npdfe_sram_sp u_dly_u1 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .test_mode          (test_mode),
    .men                (dly_men),
    .wen                (dly_wen),
    .addr               (dly_addr_u1),
    .wdata              (dly_wdata),
    .rdata              (dly_rdata_u1),
    .clock_enable       (ram_clock_enable[3]),
    .bist_en            (ram_bist_en[3]),
    .op_enable          (op_enable),
    .op_write           (op_write),
    .op_addr            (op_addr),
    .op_background      (op_background),
    .op_polarity        (op_polarity),
    .compare_enable     (compare_enable),
    .compare_background (compare_background),
    .compare_polarity   (compare_polarity),
    .compare_bits       (ram_compare[3])
  );

  npdfe_sram_tp u_coef0 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .test_mode          (test_mode),
    .a_men              (coef_men[0]),
    .a_addr             (coef_addr),
    .a_rdata            (coef_word0),
    .b_men              (coef_b_men0),
    .b_addr             (coef_b_addr0),
    .b_wdata            (coef_b_wdata0),
    .clock_enable       (ram_clock_enable[4]),
    .bist_en            (ram_bist_en[4]),
    .op_enable          (op_enable),
    .op_write           (op_write),
    .op_addr            (op_addr),
    .op_background      (op_background),
    .op_polarity        (op_polarity),
    .compare_enable     (compare_enable),
    .compare_background (compare_background),
    .compare_polarity   (compare_polarity),
    .compare_bits       (ram_compare[4])
  );

  npdfe_sram_tp u_coef1 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .test_mode          (test_mode),
    .a_men              (coef_men[1]),
    .a_addr             (coef_addr),
    .a_rdata            (coef_word1),
    .b_men              (coef_b_men1),
    .b_addr             (coef_b_addr1),
    .b_wdata            (coef_b_wdata1),
    .clock_enable       (ram_clock_enable[5]),
    .bist_en            (ram_bist_en[5]),
    .op_enable          (op_enable),
    .op_write           (op_write),
    .op_addr            (op_addr),
    .op_background      (op_background),
    .op_polarity        (op_polarity),
    .compare_enable     (compare_enable),
    .compare_background (compare_background),
    .compare_polarity   (compare_polarity),
    .compare_bits       (ram_compare[5])
  );

  // -------------------------------------------------------------------------
  // Memory self-test
  // -------------------------------------------------------------------------

  npdfe_mbist u_mbist (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .h_run              (h_run),
    .start              (mbist_start),
    .start_mask         (mbist_mask),
    .busy               (mbist_busy),
    .reg_index          (mbist_index),
    .reg_rdata          (mbist_rdata),
    .dp_run             (dp_run),
    .ram_clock_enable   (ram_clock_enable),
    .ram_bist_en        (ram_bist_en),
    .op_enable          (op_enable),
    .op_write           (op_write),
    .op_addr            (op_addr),
    .op_background      (op_background),
    .op_polarity        (op_polarity),
    .compare_enable     (compare_enable),
    .compare_background (compare_background),
    .compare_polarity   (compare_polarity),
    .ram_compare        (ram_compare)
  );

  // -------------------------------------------------------------------------
  // FFE banks, accumulators and tap updates
  // -------------------------------------------------------------------------

  npdfe_ffe_bank u_bank0 (
    .clk          (bank0_clk),
    .rst_n        (rst_dp_n),
    .sample_word  (dly_rdata_f0),
    .next_load    (next_load),
    .next_index   (next_index),
    .window_load  (window_load),
    .window_shift (window_shift),
    .window_odd   (window_odd),
    .coef_word    (coef_word0),
    .product      (product0)
  );

  npdfe_ffe_bank u_bank1 (
    .clk          (bank1_clk),
    .rst_n        (rst_dp_n),
    .sample_word  (dly_rdata_f1),
    .next_load    (next_load),
    .next_index   (next_index),
    .window_load  (window_load),
    .window_shift (window_shift),
    .window_odd   (window_odd),
    .coef_word    (coef_word1),
    .product      (product1)
  );

  npdfe_ffe_acc u_acc (
    .clk       (acc_clk),
    .rst_n     (rst_dp_n),
    .product0  (product0),
    .product1  (product1),
    .acc_valid (acc_valid),
    .acc_first (acc_first),
    .acc_last  (acc_last),
    .pass_mode (pass_mode),
    .acc_hold  (acc_hold),
    .sym_valid (sym_valid),
    .sym_y     (sym_y),
    .sym_mode  (sym_mode),
    .sym_take  (sym_take)
  );

  npdfe_tap_update u_update0 (
    .clk          (update0_clk),
    .rst_n        (rst_dp_n),
    .sample_word  (dly_rdata_u0),
    .next_load    (next_load),
    .next_index   (next_index),
    .window_load  (window_load),
    .window_shift (window_shift),
    .window_odd   (window_odd),
    .sign_adapt   (sign_adapt),
    .sign_neg     (sign_neg),
    .mu_f         (update_mu_f),
    .coef_word    (coef_word0),
    .coef_apply   (coef_apply),
    .coef_index   (coef_index),
    .host_write   (host_write[0]),
    .host_addr    (host_addr),
    .host_data    (host_data0),
    .b_men        (coef_b_men0),
    .b_addr       (coef_b_addr0),
    .b_wdata      (coef_b_wdata0)
  );

  npdfe_tap_update u_update1 (
    .clk          (update1_clk),
    .rst_n        (rst_dp_n),
    .sample_word  (dly_rdata_u1),
    .next_load    (next_load),
    .next_index   (next_index),
    .window_load  (window_load),
    .window_shift (window_shift),
    .window_odd   (window_odd),
    .sign_adapt   (sign_adapt),
    .sign_neg     (sign_neg),
    .mu_f         (update_mu_f),
    .coef_word    (coef_word1),
    .coef_apply   (coef_apply),
    .coef_index   (coef_index),
    .host_write   (host_write[1]),
    .host_addr    (host_addr),
    .host_data    (host_data1),
    .b_men        (coef_b_men1),
    .b_addr       (coef_b_addr1),
    .b_wdata      (coef_b_wdata1)
  );

  // -------------------------------------------------------------------------
  // Noise predictor, training control and output queue
  // -------------------------------------------------------------------------

  npdfe_predictor u_predictor (
    .clk           (pred_clk),
    .rst_n         (rst_dp_n),
    .cfg_mu_p      (cfg_mu_p),
    .sym_valid     (sym_valid),
    .sym_y         (sym_y),
    .sym_take      (sym_take),
    .sym_ref_valid (sym_ref_valid),
    .sym_ref_neg   (sym_ref_neg),
    .sym_adapt     (sym_adapt),
    .sym_field     (sym_field),
    .ep_valid      (ep_valid),
    .ep            (ep),
    .err_valid     (err_valid),
    .err_sign      (err_sign),
    .err_adapt     (err_adapt),
    .q_room        (q_room),
    .q_push        (q_push),
    .q_data        (q_data),
    .pred_busy     (pred_busy),
    .ptap_addr     (ptap_addr),
    .ptap_we       (ptap_we),
    .ptap_wdata    (ptap_wdata),
    .ptap_rdata    (ptap_rdata)
  );

  npdfe_training u_training (
    .clk             (clk),
    .rst_n           (rst_dp_n),
    .cfg_mode        (cfg_mode),
    .cfg_mse_thresh  (cfg_mse_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .cfg_wdog        (cfg_wdog),
    .smp_accept      (smp_accept),
    .smp_field       (smp_field),
    .sym_take        (sym_take),
    .sym_mode        (sym_mode),
    .pass_after_halt (pass_after_halt),
    .sym_ref_valid   (sym_ref_valid),
    .sym_ref_neg     (sym_ref_neg),
    .sym_adapt       (sym_adapt),
    .sym_field       (sym_field),
    .ep_valid        (ep_valid),
    .ep              (ep),
    .st_lock         (st_lock),
    .st_dd_active    (st_dd_active),
    .st_pass_count   (st_pass_count),
    .st_mse          (st_mse),
    .st_fields       (st_fields)
  );

  npdfe_output u_output (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .q_push    (q_push),
    .q_data    (q_data),
    .q_room    (q_room),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // -------------------------------------------------------------------------
  // AHB-Lite slave and crossings
  // -------------------------------------------------------------------------

  npdfe_ahb u_ahb (
    .clk              (hclk),
    .rst_n            (rst_h_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .h_cfg_mode       (h_cfg_mode),
    .h_cfg_mu_f       (h_cfg_mu_f),
    .h_cfg_mu_p       (h_cfg_mu_p),
    .h_cfg_mse_thresh (h_cfg_mse_thresh),
    .h_cfg_lock_count (h_cfg_lock_count),
    .h_cfg_wdog       (h_cfg_wdog),
    .h_cfg_write      (h_cfg_write),
    .h_tap_start      (h_tap_start),
    .h_tap_write      (h_tap_write),
    .h_tap_sel        (h_tap_sel),
    .h_tap_addr       (h_tap_addr),
    .h_tap_wdata      (h_tap_wdata),
    .h_tap_done       (h_tap_done),
    .h_tap_error      (h_tap_error),
    .h_tap_rdata      (h_tap_rdata),
    .h_clk_ready      (h_clk_ready),
    .h_st_halted      (h_st_halted),
    .h_st_lock        (h_st_lock),
    .h_st_dd_active   (h_st_dd_active),
    .h_st_pass_count  (h_st_pass_count),
    .h_st_mse         (h_st_mse),
    .h_st_fields      (h_st_fields)
  );

  npdfe_cdc u_cdc (
    .clk              (clk),
    .hclk             (hclk),
    .rst_clk_n        (rst_clk_n),
    .rst_h_n          (rst_h_n),
    .rst_xh_n         (rst_xh_n),
    .test_mode        (test_mode),
    .h_run            (h_run),
    .h_cfg_mode       (h_cfg_mode),
    .h_cfg_mu_f       (h_cfg_mu_f),
    .h_cfg_mu_p       (h_cfg_mu_p),
    .h_cfg_mse_thresh (h_cfg_mse_thresh),
    .h_cfg_lock_count (h_cfg_lock_count),
    .h_cfg_wdog       (h_cfg_wdog),
    .h_cfg_write      (h_cfg_write),
    .h_tap_start      (h_tap_start),
    .h_tap_write      (h_tap_write),
    .h_tap_sel        (h_tap_sel),
    .h_tap_addr       (h_tap_addr),
    .h_tap_wdata      (h_tap_wdata),
    .h_tap_done       (h_tap_done),
    .h_tap_error      (h_tap_error),
    .h_tap_rdata      (h_tap_rdata),
    .h_clk_ready      (h_clk_ready),
    .h_st_halted      (h_st_halted),
    .h_st_lock        (h_st_lock),
    .h_st_dd_active   (h_st_dd_active),
    .h_st_pass_count  (h_st_pass_count),
    .h_st_mse         (h_st_mse),
    .h_st_fields      (h_st_fields),
    .cfg_mode         (cfg_mode),
    .cfg_mode_change  (cfg_mode_change),
    .cfg_mu_f         (cfg_mu_f),
    .cfg_mu_p         (cfg_mu_p),
    .cfg_mse_thresh   (cfg_mse_thresh),
    .cfg_lock_count   (cfg_lock_count),
    .cfg_wdog         (cfg_wdog),
    .tap_start        (tap_start),
    .tap_write        (tap_write),
    .tap_sel          (tap_sel),
    .tap_addr         (tap_addr),
    .tap_wdata        (tap_wdata),
    .tap_done         (tap_done),
    .tap_error        (tap_error),
    .tap_rdata        (tap_rdata),
    .st_halted        (st_halted),
    .st_lock          (st_lock),
    .st_dd_active     (st_dd_active),
    .st_pass_count    (st_pass_count),
    .st_mse           (st_mse),
    .st_fields        (st_fields),
    .mbist_start      (mbist_start),
    .mbist_mask       (mbist_mask),
    .mbist_busy       (mbist_busy),
    .mbist_index      (mbist_index),
    .mbist_rdata      (mbist_rdata)
  );

endmodule
