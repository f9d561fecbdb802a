// ---------------------------------------------------------------------------
// datapath_tb.sv   data path and schedule against a block reference
// ---------------------------------------------------------------------------

module datapath_tb;
  import npdfe_pkg::*;

  // -------------------------------------------------------------------------
  // Data path under test
  // -------------------------------------------------------------------------

  logic                          clk;
  logic                          rst_n;
  logic                          h_run;
  logic                          in_valid;
  logic                          in_ready;
  logic [11:0]                   in_data;
  logic                          smp_accept;
  logic                          smp_field;
  logic [1:0]                    cfg_mode;
  logic                          cfg_mode_change;
  logic [MU_F_W-1:0]             cfg_mu_f;
  logic                          pass_start;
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
  logic                          next_load;
  logic [WORD_INDEX_W-1:0]       next_index;
  logic                          window_load;
  logic                          window_shift;
  logic                          window_odd;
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
  logic                          b_men0;
  logic                          b_men1;
  logic [ADDR_W-1:0]             b_addr0;
  logic [ADDR_W-1:0]             b_addr1;
  logic [WORD_W-1:0]             b_wdata0;
  logic [WORD_W-1:0]             b_wdata1;
  logic [LANES-1:0][PROD_W-1:0]  product0;
  logic [LANES-1:0][PROD_W-1:0]  product1;
  logic                          acc_valid;
  logic                          acc_first;
  logic                          acc_last;
  logic                          acc_hold;
  logic                          sym_valid;
  logic [Y_W-1:0]                sym_y;
  logic                          sym_take;
  logic                          err_valid;
  logic                          err_sign;
  logic                          err_adapt;
  logic                          pred_busy;
  logic [3:0]                    ptap_addr;
  logic                          ptap_we;
  logic [PTAP_W-1:0]             ptap_wdata;
  logic [PTAP_W-1:0]             ptap_rdata;
  logic                          tap_start;
  logic                          tap_write;
  logic [1:0]                    tap_sel;
  logic [ADDR_W-1:0]             tap_addr;
  logic [COEF_W-1:0]             tap_wdata;
  logic                          tap_done;
  logic                          tap_error;
  logic [COEF_W-1:0]             tap_rdata;
  logic                          cg_bank0;
  logic                          cg_bank1;
  logic                          cg_update0;
  logic                          cg_update1;
  logic                          cg_acc;
  logic                          cg_pred;
  logic                          st_halted;
  logic                          bank0_clk;
  logic                          bank1_clk;
  logic                          update0_clk;
  logic                          update1_clk;
  logic                          acc_clk;
  logic                          pred_clk;

  npdfe_writer u_writer (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data),
    .smp_accept (smp_accept), .smp_field (smp_field), .pass_start (pass_start),
    .block_accepted (block_accepted), .block_stored (block_stored), .fill_active (fill_active), .fill_addr (fill_addr),
    .dly_read (dly_read), .read_addr_f0 (read_addr_f0), .read_addr_f1 (read_addr_f1),
    .read_addr_u0 (read_addr_u0), .read_addr_u1 (read_addr_u1), .dly_men (dly_men),
    .dly_wen (dly_wen), .dly_addr_f0 (dly_addr_f0), .dly_addr_f1 (dly_addr_f1),
    .dly_addr_u0 (dly_addr_u0), .dly_addr_u1 (dly_addr_u1), .dly_wdata (dly_wdata)
  );

  npdfe_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .h_run (h_run), .cfg_mode (cfg_mode),
    .cfg_mode_change (cfg_mode_change), .cfg_mu_f (cfg_mu_f), .fill_active (fill_active),
    .fill_addr (fill_addr), .block_accepted (block_accepted), .block_stored (block_stored), .pass_start (pass_start),
    .pass_after_halt (pass_after_halt),
    .dly_read (dly_read), .read_addr_f0 (read_addr_f0), .read_addr_f1 (read_addr_f1),
    .read_addr_u0 (read_addr_u0), .read_addr_u1 (read_addr_u1), .next_load (next_load),
    .next_index (next_index), .window_load (window_load), .window_shift (window_shift),
    .window_odd (window_odd), .coef_men (coef_men), .coef_addr (coef_addr),
    .coef_word0 (coef_word0), .coef_word1 (coef_word1), .coef_apply (coef_apply),
    .coef_index (coef_index), .sign_adapt (sign_adapt), .sign_neg (sign_neg),
    .update_mu_f (update_mu_f), .host_write (host_write), .host_addr (host_addr),
    .host_data0 (host_data0), .host_data1 (host_data1), .acc_valid (acc_valid),
    .acc_first (acc_first), .acc_last (acc_last), .acc_hold (acc_hold),
    .sym_valid (sym_valid), .sym_take (sym_take), .err_valid (err_valid),
    .err_sign (err_sign), .err_adapt (err_adapt), .pred_busy (pred_busy),
    .ptap_addr (ptap_addr), .ptap_we (ptap_we), .ptap_wdata (ptap_wdata),
    .ptap_rdata (ptap_rdata), .tap_start (tap_start), .tap_write (tap_write),
    .tap_sel (tap_sel), .tap_addr (tap_addr), .tap_wdata (tap_wdata), .tap_done (tap_done),
    .tap_error (tap_error), .tap_rdata (tap_rdata), .cg_bank0 (cg_bank0),
    .cg_bank1 (cg_bank1), .cg_update0 (cg_update0), .cg_update1 (cg_update1),
    .cg_acc (cg_acc), .cg_pred (cg_pred), .st_halted (st_halted)
  );

  npdfe_clock_gate u_cg_bank0 (.clk (clk), .enable (cg_bank0), .test_enable (1'b0), .gclk (bank0_clk));
  npdfe_clock_gate u_cg_bank1 (.clk (clk), .enable (cg_bank1), .test_enable (1'b0), .gclk (bank1_clk));
  npdfe_clock_gate u_cg_update0 (.clk (clk), .enable (cg_update0), .test_enable (1'b0), .gclk (update0_clk));
  npdfe_clock_gate u_cg_update1 (.clk (clk), .enable (cg_update1), .test_enable (1'b0), .gclk (update1_clk));
  npdfe_clock_gate u_cg_acc (.clk (clk), .enable (cg_acc), .test_enable (1'b0), .gclk (acc_clk));
  npdfe_clock_gate u_cg_pred (.clk (clk), .enable (cg_pred), .test_enable (1'b0), .gclk (pred_clk));

  npdfe_sram_sp u_dly_f0 (.clk (clk), .rst_n (rst_n), .men (dly_men), .wen (dly_wen), .addr (dly_addr_f0), .wdata (dly_wdata), .rdata (dly_rdata_f0),
    .test_mode (1'b0), .clock_enable (1'b1), .bist_en (1'b0), .op_enable (1'b0), .op_write (1'b0), .op_addr (8'd0), .op_background (3'd0), .op_polarity (1'b0), .compare_enable (1'b0), .compare_background (3'd0), .compare_polarity (1'b0), .compare_bits ());
  npdfe_sram_sp u_dly_f1 (.clk (clk), .rst_n (rst_n), .men (dly_men), .wen (dly_wen), .addr (dly_addr_f1), .wdata (dly_wdata), .rdata (dly_rdata_f1),
    .test_mode (1'b0), .clock_enable (1'b1), .bist_en (1'b0), .op_enable (1'b0), .op_write (1'b0), .op_addr (8'd0), .op_background (3'd0), .op_polarity (1'b0), .compare_enable (1'b0), .compare_background (3'd0), .compare_polarity (1'b0), .compare_bits ());
  npdfe_sram_sp u_dly_u0 (.clk (clk), .rst_n (rst_n), .men (dly_men), .wen (dly_wen), .addr (dly_addr_u0), .wdata (dly_wdata), .rdata (dly_rdata_u0),
    .test_mode (1'b0), .clock_enable (1'b1), .bist_en (1'b0), .op_enable (1'b0), .op_write (1'b0), .op_addr (8'd0), .op_background (3'd0), .op_polarity (1'b0), .compare_enable (1'b0), .compare_background (3'd0), .compare_polarity (1'b0), .compare_bits ());
  npdfe_sram_sp u_dly_u1 (.clk (clk), .rst_n (rst_n), .men (dly_men), .wen (dly_wen), .addr (dly_addr_u1), .wdata (dly_wdata), .rdata (dly_rdata_u1),
    .test_mode (1'b0), .clock_enable (1'b1), .bist_en (1'b0), .op_enable (1'b0), .op_write (1'b0), .op_addr (8'd0), .op_background (3'd0), .op_polarity (1'b0), .compare_enable (1'b0), .compare_background (3'd0), .compare_polarity (1'b0), .compare_bits ());

  npdfe_sram_tp u_coef0 (.clk (clk), .rst_n (rst_n), .a_men (coef_men[0]), .a_addr (coef_addr), .a_rdata (coef_word0), .b_men (b_men0), .b_addr (b_addr0), .b_wdata (b_wdata0),
    .test_mode (1'b0), .clock_enable (1'b1), .bist_en (1'b0), .op_enable (1'b0), .op_write (1'b0), .op_addr (8'd0), .op_background (3'd0), .op_polarity (1'b0), .compare_enable (1'b0), .compare_background (3'd0), .compare_polarity (1'b0), .compare_bits ());
  npdfe_sram_tp u_coef1 (.clk (clk), .rst_n (rst_n), .a_men (coef_men[1]), .a_addr (coef_addr), .a_rdata (coef_word1), .b_men (b_men1), .b_addr (b_addr1), .b_wdata (b_wdata1),
    .test_mode (1'b0), .clock_enable (1'b1), .bist_en (1'b0), .op_enable (1'b0), .op_write (1'b0), .op_addr (8'd0), .op_background (3'd0), .op_polarity (1'b0), .compare_enable (1'b0), .compare_background (3'd0), .compare_polarity (1'b0), .compare_bits ());

  npdfe_ffe_bank u_bank0 (
    .clk (bank0_clk), .rst_n (rst_n), .sample_word (dly_rdata_f0), .next_load (next_load),
    .next_index (next_index), .window_load (window_load), .window_shift (window_shift),
    .window_odd (window_odd), .coef_word (coef_word0), .product (product0)
  );

  npdfe_ffe_bank u_bank1 (
    .clk (bank1_clk), .rst_n (rst_n), .sample_word (dly_rdata_f1), .next_load (next_load),
    .next_index (next_index), .window_load (window_load), .window_shift (window_shift),
    .window_odd (window_odd), .coef_word (coef_word1), .product (product1)
  );

  npdfe_ffe_acc u_acc (
    .clk (acc_clk), .rst_n (rst_n), .product0 (product0), .product1 (product1),
    .acc_valid (acc_valid), .acc_first (acc_first), .acc_last (acc_last), .acc_hold (acc_hold),
    .sym_valid (sym_valid), .sym_y (sym_y), .sym_take (sym_take)
  );

  npdfe_tap_update u_update0 (
    .clk (update0_clk), .rst_n (rst_n), .sample_word (dly_rdata_u0), .next_load (next_load),
    .next_index (next_index), .window_load (window_load), .window_shift (window_shift),
    .window_odd (window_odd), .sign_adapt (sign_adapt), .sign_neg (sign_neg),
    .mu_f (update_mu_f), .coef_word (coef_word0), .coef_apply (coef_apply),
    .coef_index (coef_index), .host_write (host_write[0]), .host_addr (host_addr),
    .host_data (host_data0), .b_men (b_men0), .b_addr (b_addr0), .b_wdata (b_wdata0)
  );

  npdfe_tap_update u_update1 (
    .clk (update1_clk), .rst_n (rst_n), .sample_word (dly_rdata_u1), .next_load (next_load),
    .next_index (next_index), .window_load (window_load), .window_shift (window_shift),
    .window_odd (window_odd), .sign_adapt (sign_adapt), .sign_neg (sign_neg),
    .mu_f (update_mu_f), .coef_word (coef_word1), .coef_apply (coef_apply),
    .coef_index (coef_index), .host_write (host_write[1]), .host_addr (host_addr),
    .host_data (host_data1), .b_men (b_men1), .b_addr (b_addr1), .b_wdata (b_wdata1)
  );

  // -------------------------------------------------------------------------
  // Block reference
  // -------------------------------------------------------------------------

  int        samples [$];
  int        signs [$];
  int        coef [TAPS];
  int        versions [$][TAPS];
  int        read_taps [$];
  int        read_values [$];
  int        read_versions [$];
  int        expected_y [$];
  int        reference_passes;
  int        passes_started;
  int        change_passes;
  int        errors;
  int        symbols;
  int        applied_passes;

  function automatic int sample_at(input int index);
    if (index < 0) begin
      return 0;
    end
    return samples[index];
  endfunction

  function automatic int saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) begin
      return int'(high);
    end
    if (value < -high - 1) begin
      return int'(-high - 1);
    end
    return int'(value);
  endfunction

  function automatic void keep_version();
    versions.push_back(coef);
  endfunction

  // Pass p: outputs with the coefficients in force, then the delayed update
  task automatic reference_pass(input int pass, input bit apply, input int mu);
    longint total;
    longint wrapped;
    int     first;
    int     source;
    first = pass * LANES;
    keep_version();
    for (int lane = 0; lane < LANES; lane++) begin
      total = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        total += longint'(sample_at(first + lane - tap)) * longint'(coef[tap] >>> 10);
      end
      wrapped = (total <<< (64 - ACC_W)) >>> (64 - ACC_W);
      expected_y.push_back(saturate((wrapped + 512) >>> 10, Y_W));
    end
    if (apply) begin
      source = (pass - UPDATE_DELAY) * LANES;
      for (int tap = 0; tap < TAPS; tap++) begin
        longint gradient;
        gradient = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          gradient += longint'(signs[source + lane]) * longint'(sample_at(source + lane - tap));
        end
        coef[tap] = saturate(longint'(coef[tap]) - (gradient <<< mu), COEF_W);
      end
      applied_passes++;
    end
    reference_passes++;
  endtask

  // -------------------------------------------------------------------------
  // Predictor model on the gated predictor clock
  // -------------------------------------------------------------------------

  logic        out_room;
  logic        take_q;
  int          slot_count;
  int          error_delay;
  int          pending_sign;
  logic [15:0] predictor_taps [PRED_TAPS];
  int          take_times [$];
  int          cycle;
  int          sign_seed;

  assign sym_take = take_q;
  assign pred_busy = (slot_count != 0) || take_q;
  assign ptap_rdata = predictor_taps[ptap_addr];

  function automatic int next_sign();
    sign_seed = sign_seed * 1103515245 + 12345;
    case ((sign_seed >>> 16) & 3)
      0: return 0;
      1: return -1;
      default: return 1;
    endcase
  endfunction

  always @(posedge pred_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      slot_count <= 0;
      error_delay <= 0;
      err_valid <= 1'b0;
      err_sign <= 1'b0;
      err_adapt <= 1'b0;
      for (int tap = 0; tap < PRED_TAPS; tap++) begin
        predictor_taps[tap] <= '0;
      end
    end else begin
      err_valid <= 1'b0;
      if (ptap_we) begin
        predictor_taps[ptap_addr] <= ptap_wdata;
      end
      if (take_q) begin
        int expected;
        expected = expected_y.pop_front();
        if (int'(signed'(sym_y)) != expected) begin
          errors++;
          if (errors < 20) begin
            $display("symbol %0d: y %0d, expected %0d", symbols, signed'(sym_y), expected);
          end
        end
        pending_sign = (cfg_mode == MODE_TRAIN || cfg_mode == MODE_DD) ? next_sign() : 0;
        signs.push_back(pending_sign);
        symbols++;
        take_times.push_back(cycle);
        error_delay <= 3;
        slot_count <= SLOT_CYCLES - 2;
      end else if (slot_count != 0) begin
        slot_count <= slot_count - 1;
      end
      if (error_delay == 1) begin
        err_valid <= 1'b1;
        err_adapt <= (pending_sign != 0);
        err_sign <= (pending_sign < 0);
      end
      if (error_delay != 0) begin
        error_delay <= error_delay - 1;
      end
      take_q <= sym_valid && out_room && !take_q && (slot_count == 0);
    end
  end

  // -------------------------------------------------------------------------
  // First pass after a halt
  // -------------------------------------------------------------------------

  // The mark must come with a pass start. The sequence checks the count at
  // points where a halt has or has not taken effect.
  int halt_marks;

  always @(posedge clk) begin
    if (rst_n && pass_after_halt) begin
      halt_marks++;
      if (!pass_start) begin
        errors++;
        $display("cycle %0d: first pass after a halt marked without a pass start", cycle);
      end
    end
  end

  task automatic expect_halt_marks(input int count, input string where);
    if (halt_marks != count) begin
      errors++;
      $display("%s: %0d passes marked as first after a halt, expected %0d", where, halt_marks, count);
    end
  endtask

  // -------------------------------------------------------------------------
  // Clock, input and schedule checks
  // -------------------------------------------------------------------------

  logic feed;
  int   feed_gap;
  int   sample_seed;
  int   last_ready;
  int   idle_ready_count;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic int next_sample();
    int level;
    sample_seed = sample_seed * 1664525 + 1013904223;
    level = 16 * (2 * ((sample_seed >>> 8) & 7) - 7);
    return level + (((sample_seed >>> 20) & 31) - 16);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (in_ready) begin
        if (cycle - last_ready < SLOT_CYCLES) begin
          errors++;
          $display("cycle %0d: in_ready %0d cycles after the last", cycle, cycle - last_ready);
        end
        last_ready <= cycle;
        if (fill_active) begin
          errors++;
          $display("cycle %0d: in_ready during the fill", cycle);
        end
        if (samples.size() - LANES * passes_started >= 2 * LANES) begin
          errors++;
          $display("cycle %0d: in_ready with %0d samples waiting", cycle, samples.size() - LANES * passes_started);
        end
      end
      if (in_valid && in_ready) begin
        samples.push_back(int'(signed'(in_data[SAMPLE_W-1:0])));
      end
      if (cfg_mode_change) begin
        change_passes <= passes_started;
      end
      // The reference runs each pass when it starts
      if (u_sequencer.start_now) begin
        int base;
        base = cfg_mode_change ? passes_started : change_passes;
        reference_pass(passes_started, passes_started - base >= UPDATE_DELAY, cfg_mu_f);
        passes_started <= passes_started + 1;
      end
    end
  end

  logic in_ready_seen;

  always @(posedge clk) begin
    in_ready_seen <= in_valid && in_ready;
  end

  // Input driver: new sample after every transfer
  always @(negedge clk) begin
    if (rst_n && in_valid && in_ready_seen) begin
      in_valid = 1'b0;
    end
    if (rst_n && feed && !in_valid) begin
      if (feed_gap == 0 || $urandom_range(0, feed_gap) == 0) begin
        in_valid = 1'b1;
        in_data = {2'b00, SAMPLE_W'(next_sample())};
      end
    end
  end

  // Paths of the schedule that the sequence must reach
  bit record_read;
  int watched_reads;
  int late_reads;
  int write_back_waits;
  int held_cycles;
  int longest_tap_wait;

  always @(posedge clk) begin
    if (rst_n) begin
      // Expected version: the running pass's own read, else the
      // coefficients after every started pass
      if (u_sequencer.tap_state == u_sequencer.TAP_IDLE && tap_start && !tap_write && !tap_sel[1] && record_read) begin
        if (u_sequencer.tap_ahead_now || u_sequencer.tap_hit_now) begin
          watched_reads++;
          read_versions.push_back(passes_started - 1);
        end else begin
          if (u_sequencer.pass_active) begin
            late_reads++;
          end
          read_versions.push_back(passes_started);
        end
      end
      if (u_sequencer.tap_state == u_sequencer.TAP_DIRECT && !u_sequencer.direct_ok && !u_sequencer.pass_active && !u_sequencer.init_busy) begin
        write_back_waits++;
      end
      if (acc_hold) begin
        held_cycles++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Tap access
  // -------------------------------------------------------------------------

  int tap_wait;

  task automatic tap_access(input logic write, input logic [1:0] sel, input int addr, input int data,
                            output int result, output logic refused);
    @(negedge clk);
    tap_start = 1'b1;
    tap_write = write;
    tap_sel = sel;
    tap_addr = ADDR_W'(addr);
    tap_wdata = COEF_W'(data);
    tap_wait = 0;
    @(negedge clk);
    tap_start = 1'b0;
    while (!tap_done) begin
      @(negedge clk);
      tap_wait++;
      if (tap_wait > 2000) begin
        errors++;
        $display("tap access %0d/%0d never ends", sel, addr);
        break;
      end
    end
    result = int'(signed'(tap_rdata));
    refused = tap_error;
    if (tap_wait > longest_tap_wait && !write) begin
      longest_tap_wait = tap_wait;
    end
  endtask

  // A read during traffic may see a pass that the reference has not reached
  // yet, so it is checked at the end against the version it must return.
  function automatic void check_recorded_reads();
    for (int read = 0; read < read_taps.size(); read++) begin
      int expected;
      expected = versions[read_versions[read]][read_taps[read]];
      if (read_values[read] != expected) begin
        errors++;
        $display("tap read %0d of version %0d: %0d, expected %0d", read_taps[read], read_versions[read], read_values[read], expected);
      end
    end
  endfunction

  task automatic check_tap_read(input int sel, input int addr, input bit exact);
    int   value;
    logic refused;
    int   tap;
    tap = sel * BANK_TAPS + addr;
    record_read = !exact;
    tap_access(1'b0, 2'(sel), addr, 0, value, refused);
    record_read = 0;
    if (!exact) begin
      read_taps.push_back(tap);
      read_values.push_back(value);
    end
    if (refused || (exact && value != coef[tap])) begin
      errors++;
      $display("tap read %0d: %0d, expected %0d (refused %b)", tap, value, coef[tap], refused);
    end
  endtask

  task automatic tap_write_coef(input int tap, input int value);
    int   result;
    logic refused;
    tap_access(1'b1, 2'(tap / BANK_TAPS), tap % BANK_TAPS, value, result, refused);
    if (refused) begin
      errors++;
      $display("tap write %0d refused", tap);
    end
    coef[tap] = saturate(longint'(value), COEF_W);
  endtask

  task automatic set_mode(input logic [1:0] mode);
    @(negedge clk);
    cfg_mode = mode;
    cfg_mode_change = 1'b1;
    @(negedge clk);
    cfg_mode_change = 1'b0;
  endtask

  task automatic wait_halted();
    int count;
    count = 0;
    while (!st_halted) begin
      @(negedge clk);
      count++;
      if (count > 5000) begin
        errors++;
        $display("HALTED never rises");
        break;
      end
    end
  endtask

  task automatic run_blocks(input int blocks);
    int target;
    int count;
    target = symbols + blocks * LANES;
    count = 0;
    while (symbols < target) begin
      @(negedge clk);
      count++;
      if (count > blocks * 2000 + 5000) begin
        errors++;
        $display("symbols stop at %0d of %0d", symbols, target);
        break;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Test sequence
  // -------------------------------------------------------------------------

  int  value;
  int  first_take;
  int  measured;
  real cycles_per_symbol;

  initial begin
    errors = 0;
    record_read = 0;
    watched_reads = 0;
    late_reads = 0;
    write_back_waits = 0;
    held_cycles = 0;
    longest_tap_wait = 0;
    symbols = 0;
    reference_passes = 0;
    passes_started = 0;
    change_passes = 0;
    applied_passes = 0;
    halt_marks = 0;
    cycle = 0;
    last_ready = -100;
    sign_seed = 7;
    sample_seed = 11;
    out_room = 1'b1;
    feed = 1'b0;
    feed_gap = 0;
    in_valid = 1'b0;
    in_data = '0;
    cfg_mode = MODE_HALT;
    cfg_mode_change = 1'b0;
    cfg_mu_f = 3'd2;
    tap_start = 1'b0;
    tap_write = 1'b0;
    tap_sel = '0;
    tap_addr = '0;
    tap_wdata = '0;
    rst_n = 1'b0;
    h_run = 1'b0;
    for (int tap = 0; tap < TAPS; tap++) begin
      coef[tap] = (tap == MAIN_TAP) ? 32'h400000 : 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    h_run = 1'b1;

    // Reset values, read during the fill, then a preload while halted
    check_tap_read(0, MAIN_TAP, 1);
    check_tap_read(1, 5, 1);
    $display("FIGURE tap_read_wait_after_reset %0d", longest_tap_wait);
    longest_tap_wait = 0;
    wait_halted();
    tap_write_coef(MAIN_TAP, 32'h3C0000);
    tap_write_coef(MAIN_TAP + 3, -32'h040000);
    tap_write_coef(BANK_TAPS + 7, 32'h010000);
    tap_write_coef(TAPS - 1, -32'h001000);
    check_tap_read(0, MAIN_TAP, 1);
    check_tap_read(1, BANK_TAPS - 1, 1);

    // Decision-directed at the full rate
    set_mode(MODE_DD);
    feed = 1'b1;
    run_blocks(1);
    first_take = take_times[0];
    measured = 1;
    run_blocks(24);
    cycles_per_symbol = real'(take_times[take_times.size() - 1] - first_take) / real'(symbols - measured);
    $display("FIGURE cycles_per_symbol %0.3f", cycles_per_symbol);
    if (cycles_per_symbol > 12.0) begin
      errors++;
      $display("throughput below one symbol per 12 cycles");
    end
    expect_halt_marks(1, "first run after the fill");

    // Tap reads during traffic, one a block at varying points
    for (int block = 0; block < 24; block++) begin
      repeat ($urandom_range(0, 150)) @(negedge clk);
      check_tap_read(block % 2, (block * 37 + 11) % BANK_TAPS, 0);
      if (tap_wait > 200) begin
        errors++;
        $display("tap read during traffic waits %0d cycles", tap_wait);
      end
    end

    // Late reads of words whose write-back is still pending at the pass end
    for (int word = BANK_TAPS - 6; word < BANK_TAPS - 2; word++) begin
      wait (u_sequencer.pass_active && u_sequencer.pass_apply && u_sequencer.pass_k == ADDR_W'(BANK_TAPS - 2));
      check_tap_read(1, word, 0);
    end

    // Output stalls and input gaps
    feed_gap = 3;
    for (int block = 0; block < 10; block++) begin
      out_room = 1'b0;
      repeat ($urandom_range(1, 300)) @(negedge clk);
      out_room = 1'b1;
      run_blocks(1);
    end
    feed_gap = 0;

    // Halt mid-traffic, rewrite taps, read back
    // The output is held meanwhile: coefficient writes need only the passes
    // to end.
    wait (u_sequencer.pass_active && u_sequencer.pass_k == 8'd20);
    out_room = 1'b0;
    set_mode(MODE_HALT);
    feed = 1'b0;
    tap_write_coef(10, 32'h123456);
    $display("FIGURE halt_write_wait %0d", tap_wait);
    if (tap_wait < 10 || tap_wait > 200) begin
      errors++;
      $display("tap write after halt waits %0d cycles", tap_wait);
    end
    cfg_mu_f = 3'd4;
    tap_write_coef(BANK_TAPS + 100, -32'h222222);
    check_tap_read(0, 10, 1);
    check_tap_read(1, 100, 1);
    if (st_halted) begin
      errors++;
      $display("HALTED with symbols still in the buffer");
    end
    begin
      int   result;
      logic refused;
      int   waited;

      // predictor write refused while its last symbols are held back
      tap_access(1'b1, 2'd2, 5, 32'h1234, result, refused);
      if (!refused) begin
        errors++;
        $display("predictor tap write before HALTED was not refused");
      end

      // accepted once the predictor has drained
      out_room = 1'b1;
      waited = 0;
      while (!st_halted && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (!st_halted) begin
        errors++;
        $display("HALTED never rose after the output was released");
      end
      tap_access(1'b1, 2'd2, 5, 32'h1234, result, refused);
      tap_access(1'b0, 2'd2, 5, 0, result, refused);
      if (result != 32'h1234 || refused) begin
        errors++;
        $display("predictor tap read back %h", result);
      end
    end

    // Freeze, then train with a write refused
    set_mode(MODE_FREEZE);
    feed = 1'b1;
    run_blocks(6);
    expect_halt_marks(2, "first run after a halt");
    begin
      int   result;
      logic refused;
      tap_access(1'b1, 2'd0, 3, 32'h5555, result, refused);
      if (!refused) begin
        errors++;
        $display("tap write accepted outside halt");
      end
    end
    set_mode(MODE_TRAIN);
    run_blocks(12);

    // A halt replaced while the pass still runs never takes effect
    wait (u_sequencer.pass_active && u_sequencer.pass_k == 8'd40);
    set_mode(MODE_HALT);
    set_mode(MODE_TRAIN);
    run_blocks(3);
    expect_halt_marks(2, "halt replaced before it took effect");

    // Input stops inside a block: the whole blocks drain, then every gate closes
    wait (samples.size() % LANES == 5);
    feed = 1'b0;
    repeat (3000) @(negedge clk);
    if (symbols != LANES * (samples.size() / LANES)) begin
      errors++;
      $display("%0d symbols out for %0d samples", symbols, samples.size());
    end
    if (cg_bank0 || cg_bank1 || cg_update0 || cg_update1 || cg_acc || cg_pred) begin
      errors++;
      $display("a root clock gate stays open when idle");
    end
    check_tap_read(0, 50, 1);

    // Tap read in the cycle in which the pass would start: read first, pass
    // one cycle later
    feed = 1'b1;
    wait (u_sequencer.due_count == 1);
    @(posedge clk);
    fork
      begin
        int   result;
        logic refused;
        tap_access(1'b0, 2'd1, 3, 0, result, refused);
      end
      begin
        int delay;
        wait (tap_start);
        #1;
        delay = 0;
        if (u_sequencer.start_now) begin
          errors++;
          $display("pass starts with the tap read");
        end
        do begin
          @(negedge clk);
          delay++;
        end while (!u_sequencer.start_now && delay < 100);
        $display("FIGURE start_after_tap_read %0d", delay);
        if (delay != 1) begin
          errors++;
          $display("pass starts %0d cycles after the tap read", delay);
        end
      end
    join
    feed = 1'b0;
    repeat (400) @(negedge clk);
    keep_version();
    check_recorded_reads();

    // hresetn alone, seen as h_run, while a read waits for its pass
    feed = 1'b1;
    wait (u_sequencer.pass_active && u_sequencer.pass_k == 8'd3);
    @(negedge clk);
    tap_start = 1'b1;
    tap_write = 1'b0;
    tap_sel = 2'd0;
    tap_addr = ADDR_W'(BANK_TAPS - 1);
    @(negedge clk);
    tap_start = 1'b0;
    repeat (3) @(negedge clk);
    h_run = 1'b0;
    repeat (2) @(negedge clk);
    h_run = 1'b1;
    repeat (200) @(negedge clk);
    if (tap_done || u_sequencer.tap_state != u_sequencer.TAP_IDLE) begin
      errors++;
      $display("tap access survives h_run low");
    end
    run_blocks(2);

    // Reset of the clk domain in mid-traffic
    wait (samples.size() % LANES == 7);
    repeat ($urandom_range(0, 20)) @(negedge clk);
    rst_n = 1'b0;
    h_run = 1'b0;
    cfg_mode = MODE_HALT;
    repeat (3) @(negedge clk);
    samples.delete();
    signs.delete();
    versions.delete();
    expected_y.delete();
    take_times.delete();
    symbols = 0;
    passes_started = 0;
    change_passes = 0;
    reference_passes = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      coef[tap] = (tap == MAIN_TAP) ? 32'h400000 : 0;
    end
    rst_n = 1'b1;
    h_run = 1'b1;
    check_tap_read(0, MAIN_TAP, 1);
    check_tap_read(0, 10, 1);
    set_mode(MODE_DD);
    run_blocks(6);
    if (errors == 0 && symbols != 6 * LANES) begin
      errors++;
      $display("%0d symbols after the reset", symbols);
    end
    expect_halt_marks(3, "first run after the reset");
    $display("FIGURE symbols %0d", symbols);
    $display("FIGURE applied_passes %0d", applied_passes);
    $display("FIGURE watched_reads %0d", watched_reads);
    $display("FIGURE late_reads %0d", late_reads);
    $display("FIGURE write_back_waits %0d", write_back_waits);
    $display("FIGURE held_cycles %0d", held_cycles);
    $display("FIGURE longest_tap_read_wait %0d", longest_tap_wait);
    if (errors == 0 && applied_passes > 10 && watched_reads > 0 && late_reads > 0 && write_back_waits > 0 && held_cycles > 0) begin
      $display("PASS datapath_tb");
    end else begin
      $display("FAIL datapath_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL datapath_tb: watchdog");
    $finish;
  end

endmodule
