// ---------------------------------------------------------------------------
// npdfe_sequencer.sv   pass schedule, tap access and clock-gate enables
// ---------------------------------------------------------------------------

module npdfe_sequencer
  import npdfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      h_run,

  // Configuration in force
  input  logic [1:0]                cfg_mode,
  input  logic                      cfg_mode_change,
  input  logic [MU_F_W-1:0]         cfg_mu_f,

  // Writer
  input  logic                      fill_active,
  input  logic [ADDR_W-1:0]         fill_addr,
  input  logic                      block_accepted,
  input  logic                      block_stored,
  output logic                      pass_start,
  output logic [1:0]                pass_mode,
  output logic                      pass_after_halt,
  output logic                      dly_read,
  output logic [ADDR_W-1:0]         read_addr_f0,
  output logic [ADDR_W-1:0]         read_addr_f1,
  output logic [ADDR_W-1:0]         read_addr_u0,
  output logic [ADDR_W-1:0]         read_addr_u1,

  // Sample windows of the banks and updates
  output logic                      next_load,
  output logic [WORD_INDEX_W-1:0]   next_index,
  output logic                      window_load,
  output logic                      window_shift,
  output logic                      window_odd,

  // Coefficient memories
  output logic [1:0]                coef_men,
  output logic [ADDR_W-1:0]         coef_addr,
  input  logic [WORD_W-1:0]         coef_word0,
  input  logic [WORD_W-1:0]         coef_word1,

  // Tap updates
  output logic                      coef_apply,
  output logic [ADDR_W-1:0]         coef_index,
  output logic [LANES-1:0]          sign_adapt,
  output logic [LANES-1:0]          sign_neg,
  output logic [MU_F_W-1:0]         update_mu_f,
  output logic [1:0]                host_write,
  output logic [ADDR_W-1:0]         host_addr,
  output logic [COEF_W-1:0]         host_data0,
  output logic [COEF_W-1:0]         host_data1,

  // Accumulators and block output buffer
  output logic                      acc_valid,
  output logic                      acc_first,
  output logic                      acc_last,
  input  logic                      acc_hold,
  input  logic                      sym_valid,
  input  logic                      sym_take,

  // Predictor
  input  logic                      err_valid,
  input  logic                      err_sign,
  input  logic                      err_adapt,
  input  logic                      pred_busy,
  output logic [3:0]                ptap_addr,
  output logic                      ptap_we,
  output logic [PTAP_W-1:0]         ptap_wdata,
  input  logic [PTAP_W-1:0]         ptap_rdata,

  // Tap access
  input  logic                      tap_start,
  input  logic                      tap_write,
  input  logic [1:0]                tap_sel,
  input  logic [ADDR_W-1:0]         tap_addr,
  input  logic [COEF_W-1:0]         tap_wdata,
  output logic                      tap_done,
  output logic                      tap_error,
  output logic [COEF_W-1:0]         tap_rdata,

  // Root clock gates and status
  output logic                      cg_bank0,
  output logic                      cg_bank1,
  output logic                      cg_update0,
  output logic                      cg_update1,
  output logic                      cg_acc,
  output logic                      cg_pred,
  output logic                      st_halted
);

  localparam int DELAY = TAIL_CYCLES;
  localparam int DUE_W = $clog2(START_DELAY + 1);
  localparam logic [ADDR_W-1:0] LAST_STEP = ADDR_W'(BANK_TAPS - 1);
  localparam logic [ADDR_W-1:0] OFFSET_F1 = ADDR_W'(DLY_WORDS - BANK_WORDS);
  localparam logic [ADDR_W-1:0] OFFSET_U0 = ADDR_W'(DLY_WORDS - UPDATE_WORDS);
  localparam logic [ADDR_W-1:0] OFFSET_U1 = ADDR_W'(2 * DLY_WORDS - UPDATE_WORDS - BANK_WORDS);
  localparam bit MAIN_IN_BANK1 = (MAIN_TAP >= BANK_TAPS);
  localparam logic [ADDR_W-1:0] MAIN_WORD = ADDR_W'(MAIN_TAP % BANK_TAPS);

  typedef enum logic [1:0] {
    FETCH_EMPTY,
    FETCH_FILLING,
    FETCH_READY
  } fetch_state_t;

  typedef enum logic [2:0] {
    TAP_IDLE,
    TAP_WATCH,
    TAP_DIRECT,
    TAP_CAPTURE,
    TAP_WRITE,
    TAP_PRED_READ
  } tap_state_t;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------

  logic                       pass_active;
  logic [ADDR_W-1:0]          pass_k;
  logic                       pass_apply;
  logic                       pass_last_cycle;
  logic                       start_now;
  logic                       apply_now;
  logic [1:0]                 pass_number;
  logic [1:0]                 run_count;
  logic                       halt_taken;

  logic [DELAY:1]             active_d;
  logic [DELAY:1]             first_d;
  logic [DELAY:1]             last_d;
  logic [DELAY:1]             even_d;
  logic [DELAY:1]             apply_d;
  logic [ADDR_W-1:0]          k_d1;
  logic [ADDR_W-1:0]          k_d2;
  logic                       write_back;
  logic [ADDR_W-1:0]          write_back_k;

  logic [DUE_W-1:0]           due_count;
  logic [1:0]                 blocks_due;
  fetch_state_t               fetch_state;
  logic [1:0]                 blocks_stored;
  logic [ADDR_W-1:0]          fetch_word;
  logic [WORD_INDEX_W-1:0]    fetch_count;
  logic                       fetch_read;
  logic                       fetch_read_d1;
  logic [WORD_INDEX_W-1:0]    fetch_index_d0;
  logic [WORD_INDEX_W-1:0]    fetch_index_d1;
  logic                       fetch_begin;
  logic                       fetch_next;
  logic                       stream_next;
  logic [ADDR_W-1:0]          stream_word;
  logic [ADDR_W-1:0]          read_word;

  logic [3:0][LANES-1:0]      ring_adapt;
  logic [3:0][LANES-1:0]      ring_neg;
  logic [1:0]                 err_block;
  logic [LANE_INDEX_W-1:0]    err_position;

  tap_state_t                 tap_state;
  logic                       tap_is_pred;
  logic                       tap_bank;
  logic [ADDR_W-1:0]          tap_word;
  logic [COEF_W-1:0]          tap_data;
  logic                       tap_read_bank;
  logic                       tap_hit_now;
  logic                       tap_ahead_now;
  logic                       tap_holds_start;
  logic                       direct_read;
  logic                       direct_free;
  logic                       direct_ok;
  logic                       direct_ok_now;
  logic                       write_ok;
  logic                       write_refused;
  logic                       watch_hit;
  logic [1:0]                 capture_step;
  logic                       coef_write;
  logic                       fill_write;
  logic                       init_busy;
  logic                       tail_busy;
  logic                       path_halted;
  logic                       pred_busy_refused;
  logic                       bank_needed;
  logic                       update_needed;
  logic                       acc_needed;
  logic                       pred_needed;
  logic                       halted_next;
  logic                       path_halted_next;

  // -------------------------------------------------------------------------
  // Pass start and step count
  // -------------------------------------------------------------------------

  assign pass_last_cycle = pass_active && (pass_k == LAST_STEP);
  assign init_busy = fill_active || fill_write;

  assign start_now = (fetch_state == FETCH_READY)
                  && (blocks_due != 2'd0)
                  && (!pass_active || pass_last_cycle)
                  && (cfg_mode != MODE_HALT)
                  && !sym_valid
                  && !acc_hold
                  && !tap_holds_start;

  // Pass p uses the signs of block p - 3 only when it and the three passes
  // before it started in the current run.
  assign apply_now = (run_count == 2'd3) && !cfg_mode_change && (|ring_adapt[pass_number + 2'd1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_k <= '0;
      pass_apply <= 1'b0;
      pass_start <= 1'b0;
      pass_mode <= MODE_HALT;
    end else begin
      pass_start <= start_now;
      if (start_now) begin
        pass_mode <= cfg_mode;
        pass_active <= 1'b1;
        pass_k <= '0;
        pass_apply <= apply_now;
      end else if (pass_last_cycle) begin
        pass_active <= 1'b0;
      end else if (pass_active) begin
        pass_k <= pass_k + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_number <= '0;
      run_count <= '0;
    end else begin
      if (start_now) begin
        pass_number <= pass_number + 1'b1;
      end
      if (cfg_mode_change) begin
        run_count <= start_now ? 2'd1 : 2'd0;
      end else if (start_now && (run_count != 2'd3)) begin
        run_count <= run_count + 1'b1;
      end
    end
  end

  // The first pass after a halt has taken effect sends training control back
  // to training. A pass starts only with the buffer and accumulators empty,
  // so no symbol of an earlier block is taken after this pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_taken <= 1'b0;
      pass_after_halt <= 1'b0;
    end else begin
      pass_after_halt <= start_now && halt_taken;
      if (path_halted_next) begin
        halt_taken <= 1'b1;
      end else if (start_now) begin
        halt_taken <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pipeline timing of the running passes
  // -------------------------------------------------------------------------

  // Consecutive passes overlap in the pipeline, so every later step takes
  // its timing from this delay line rather than from the step count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_d <= '0;
      first_d <= '0;
      last_d <= '0;
      even_d <= '0;
      apply_d <= '0;
      k_d1 <= '0;
      k_d2 <= '0;
    end else begin
      active_d <= {active_d[DELAY-1:1], pass_active};
      first_d <= {first_d[DELAY-1:1], pass_start};
      last_d <= {last_d[DELAY-1:1], pass_last_cycle};
      even_d <= {even_d[DELAY-1:1], !pass_k[0]};
      apply_d <= {apply_d[DELAY-1:1], pass_active && pass_apply};
      k_d1 <= pass_k;
      k_d2 <= k_d1;
    end
  end

  assign window_load = first_d[WINDOW_LOAD];
  assign window_shift = active_d[WINDOW_LOAD + 1] && !last_d[WINDOW_LOAD + 1];
  assign window_odd = even_d[WINDOW_LOAD + 1];

  assign coef_apply = apply_d[READ_LATENCY];
  assign coef_index = k_d2;

  // The accumulators register these once more
  assign acc_valid = active_d[FIRST_PRODUCT - 1];
  assign acc_first = first_d[FIRST_PRODUCT - 1];
  assign acc_last = last_d[FIRST_PRODUCT - 1];

  // Word written back by the update in this cycle
  assign write_back = apply_d[WRITE_BACK];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back_k <= '0;
    end else if (apply_d[WRITE_BACK - 1] && first_d[WRITE_BACK - 1]) begin
      write_back_k <= '0;
    end else if (write_back) begin
      write_back_k <= write_back_k + 1'b1;
    end
  end

  assign tail_busy = pass_active || (|active_d);

  // -------------------------------------------------------------------------
  // Block due for its pass
  // -------------------------------------------------------------------------

  // A pass starts a fixed time after the last sample of its block, long
  // enough for the write and the prefetch with a pass running. The start
  // after an idle time then matches the steady state, and a sustained
  // stream gives passes exactly one pass apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_count <= '0;
      blocks_due <= '0;
    end else begin
      if (block_accepted) begin
        due_count <= DUE_W'(START_DELAY);
      end else if (due_count != '0) begin
        due_count <= due_count - 1'b1;
      end
      blocks_due <= blocks_due + 2'(due_count == DUE_W'(1)) - 2'(start_now);
    end
  end

  // -------------------------------------------------------------------------
  // Prefetch of the next pass's first windows
  // -------------------------------------------------------------------------

  assign fetch_begin = (fetch_state == FETCH_EMPTY) && (blocks_stored != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_stored <= '0;
    end else begin
      blocks_stored <= blocks_stored + 2'(block_stored) - 2'(fetch_begin);
    end
  end

  // Stream reads take the odd steps of a pass, prefetch reads the free
  // cycles between them.
  assign stream_next = pass_active && !pass_last_cycle && !pass_k[0];
  assign fetch_next = (fetch_state == FETCH_FILLING) && !stream_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_EMPTY;
      fetch_word <= '0;
      fetch_count <= '0;
    end else begin
      case (fetch_state)
        FETCH_EMPTY: begin
          if (fetch_begin) begin
            fetch_state <= FETCH_FILLING;
            fetch_count <= '0;
          end
        end
        FETCH_FILLING: begin
          if (fetch_next) begin
            fetch_count <= fetch_count + 1'b1;
            if (fetch_count == WORD_INDEX_W'(BLOCK_WORDS - 1)) begin
              fetch_state <= FETCH_READY;
              fetch_word <= fetch_word + ADDR_W'(BLOCK_WORDS);
            end
          end
        end
        default: begin
          if (start_now) begin
            fetch_state <= FETCH_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_word <= '0;
    end else if (start_now) begin
      stream_word <= fetch_word - ADDR_W'(BLOCK_WORDS);
    end else if (stream_next) begin
      stream_word <= stream_word - 1'b1;
    end
  end

  assign read_word = stream_next ? (stream_word - 1'b1) : (fetch_word + ADDR_W'(fetch_count));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dly_read <= 1'b0;
      fetch_read <= 1'b0;
      read_addr_f0 <= '0;
      read_addr_f1 <= '0;
      read_addr_u0 <= '0;
      read_addr_u1 <= '0;
    end else begin
      dly_read <= stream_next || fetch_next;
      fetch_read <= fetch_next;
      if (stream_next || fetch_next) begin
        read_addr_f0 <= read_word;
        read_addr_f1 <= read_word + OFFSET_F1;
        read_addr_u0 <= read_word + OFFSET_U0;
        read_addr_u1 <= read_word + OFFSET_U1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_read_d1 <= 1'b0;
      next_load <= 1'b0;
      fetch_index_d0 <= '0;
      fetch_index_d1 <= '0;
      next_index <= '0;
    end else begin
      fetch_read_d1 <= fetch_read;
      next_load <= fetch_read_d1;
      fetch_index_d0 <= fetch_count;
      fetch_index_d1 <= fetch_index_d0;
      next_index <= fetch_index_d1;
    end
  end

  // -------------------------------------------------------------------------
  // Update signs, one ring entry a block
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_adapt <= '0;
      ring_neg <= '0;
      err_block <= '0;
      err_position <= '0;
    end else if (err_valid) begin
      ring_adapt[err_block][err_position] <= err_adapt;
      ring_neg[err_block][err_position] <= err_sign;
      if (err_position == LANE_INDEX_W'(LANES - 1)) begin
        err_position <= '0;
        err_block <= err_block + 1'b1;
      end else begin
        err_position <= err_position + 1'b1;
      end
    end
  end

  // Taken with the window, so that the previous pass keeps its own signs
  // and step to its last gradient.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_adapt <= '0;
      sign_neg <= '0;
      update_mu_f <= '0;
    end else begin
      if (first_d[WINDOW_LOAD]) begin
        sign_adapt <= ring_adapt[pass_number];
        sign_neg <= ring_neg[pass_number];
      end
      if (first_d[WINDOW_LOAD + 1]) begin
        update_mu_f <= cfg_mu_f;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Tap access
  // -------------------------------------------------------------------------

  assign tap_read_bank = tap_start && !tap_write && !tap_sel[1];
  assign tap_hit_now = pass_active && (pass_k == tap_addr);
  assign tap_ahead_now = pass_active && (pass_k < tap_addr);
  assign watch_hit = (tap_state == TAP_WATCH) && pass_active && (pass_k == tap_word);

  // A direct read needs port A in the next cycle, so it holds the pass
  // start of this cycle.
  assign tap_holds_start = (tap_state == TAP_DIRECT)
                        || (tap_state == TAP_IDLE && tap_read_bank && !tap_hit_now && !tap_ahead_now);

  // A direct read waits for the write-back of its word to land
  assign direct_free = !(pass_active && !pass_last_cycle) && !init_busy;
  assign direct_ok = direct_free && !(write_back && (write_back_k < tap_word));
  assign direct_ok_now = direct_free && !(write_back && (write_back_k < tap_addr));

  // A coefficient write needs only the passes and their write-backs to have
  // ended. A predictor write is refused if the predictor still has symbols
  // of the ended passes, because a held output could stall it for ever.
  assign write_refused = (cfg_mode != MODE_HALT);
  assign write_ok = (tap_state == TAP_WRITE) && !write_refused && path_halted;
  assign pred_busy_refused = tap_is_pred && !st_halted;

  // hresetn abandons an access with a clear on a clock edge, so the memory
  // and predictor tap inputs still change only on edges. A port B or
  // predictor write that is already registered lands whole at the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_state <= TAP_IDLE;
      tap_is_pred <= 1'b0;
      tap_bank <= 1'b0;
      tap_word <= '0;
      tap_data <= '0;
      direct_read <= 1'b0;
      capture_step <= '0;
      tap_done <= 1'b0;
      tap_error <= 1'b0;
      tap_rdata <= '0;
      ptap_addr <= '0;
      ptap_we <= 1'b0;
      ptap_wdata <= '0;
      coef_write <= 1'b0;
    end else if (!h_run) begin
      tap_state <= TAP_IDLE;
      tap_is_pred <= 1'b0;
      tap_bank <= 1'b0;
      tap_word <= '0;
      tap_data <= '0;
      direct_read <= 1'b0;
      capture_step <= '0;
      tap_done <= 1'b0;
      tap_error <= 1'b0;
      tap_rdata <= '0;
      ptap_addr <= '0;
      ptap_we <= 1'b0;
      ptap_wdata <= '0;
      coef_write <= 1'b0;
    end else begin
      tap_done <= coef_write;
      tap_error <= 1'b0;
      direct_read <= 1'b0;
      ptap_we <= 1'b0;
      coef_write <= 1'b0;
      capture_step <= {capture_step[0], 1'b0};
      case (tap_state)
        TAP_IDLE: begin
          if (tap_start) begin
            tap_is_pred <= tap_sel[1];
            tap_bank <= tap_sel[0];
            tap_word <= tap_addr;
            tap_data <= tap_wdata;
            if (tap_write && write_refused) begin
              tap_done <= 1'b1;
              tap_error <= 1'b1;
            end else if (tap_write) begin
              tap_state <= TAP_WRITE;
            end else if (tap_sel[1]) begin
              ptap_addr <= tap_addr[3:0];
              tap_state <= TAP_PRED_READ;
            end else if (tap_hit_now) begin
              capture_step[0] <= 1'b1;
              tap_state <= TAP_CAPTURE;
            end else if (tap_ahead_now) begin
              tap_state <= TAP_WATCH;
            end else if (direct_ok_now) begin
              direct_read <= 1'b1;
              tap_state <= TAP_CAPTURE;
            end else begin
              tap_state <= TAP_DIRECT;
            end
          end
        end
        TAP_WATCH: begin
          if (watch_hit) begin
            capture_step[0] <= 1'b1;
            tap_state <= TAP_CAPTURE;
          end
        end
        TAP_DIRECT: begin
          if (direct_ok) begin
            direct_read <= 1'b1;
            tap_state <= TAP_CAPTURE;
          end
        end
        TAP_CAPTURE: begin
          if (direct_read) begin
            capture_step[0] <= 1'b1;
          end
          if (capture_step[1]) begin
            tap_rdata <= tap_bank ? coef_word1[COEF_W-1:0] : coef_word0[COEF_W-1:0];
            tap_done <= 1'b1;
            tap_state <= TAP_IDLE;
          end
        end
        TAP_WRITE: begin
          if (write_refused) begin
            tap_done <= 1'b1;
            tap_error <= 1'b1;
            tap_state <= TAP_IDLE;
          end else if (write_ok && pred_busy_refused) begin
            tap_done <= 1'b1;
            tap_error <= 1'b1;
            tap_state <= TAP_IDLE;
          end else if (write_ok) begin
            if (tap_is_pred) begin
              ptap_addr <= tap_word[3:0];
              ptap_wdata <= tap_data[PTAP_W-1:0];
              ptap_we <= 1'b1;
              tap_done <= 1'b1;
            end else begin
              coef_write <= 1'b1;
            end
            tap_state <= TAP_IDLE;
          end
        end
        TAP_PRED_READ: begin
          tap_rdata <= COEF_W'(signed'(ptap_rdata));
          tap_done <= 1'b1;
          tap_state <= TAP_IDLE;
        end
        default: begin
          tap_state <= TAP_IDLE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Coefficient port A
  // -------------------------------------------------------------------------

  assign coef_men[0] = pass_active || (direct_read && !tap_bank);
  assign coef_men[1] = pass_active || (direct_read && tap_bank);
  assign coef_addr = direct_read ? tap_word : pass_k;

  // -------------------------------------------------------------------------
  // Coefficient port B: reset values and tap writes
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
      host_write <= '0;
      host_addr <= '0;
      host_data0 <= '0;
      host_data1 <= '0;
    end else begin
      fill_write <= fill_active;
      if (fill_active) begin
        host_write <= 2'b11;
        host_addr <= fill_addr;
        host_data0 <= (!MAIN_IN_BANK1 && (fill_addr == MAIN_WORD)) ? COEF_UNITY : '0;
        host_data1 <= (MAIN_IN_BANK1 && (fill_addr == MAIN_WORD)) ? COEF_UNITY : '0;
      end else if (coef_write) begin
        host_write <= {tap_bank, !tap_bank};
        host_addr <= tap_word;
        host_data0 <= tap_data;
        host_data1 <= tap_data;
      end else begin
        host_write <= '0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Root clock-gate enables and HALTED
  // -------------------------------------------------------------------------

  // Each enable is registered and covers the cycle in which its unit needs
  // an edge, from the first window load to the end of its own tail.
  assign bank_needed = pass_active
                    || (|active_d[WINDOW_LOAD + 1:1])
                    || fetch_read
                    || fetch_read_d1;

  assign update_needed = (pass_active && pass_apply)
                      || (|apply_d[WRITE_BACK - 1:1])
                      || fetch_read
                      || fetch_read_d1;

  assign acc_needed = tail_busy || sym_valid || acc_hold;

  assign pred_needed = acc_needed
                    || pred_busy
                    || sym_take
                    || ptap_we
                    || (tap_state == TAP_PRED_READ)
                    || (tap_state == TAP_WRITE && tap_is_pred);

  assign path_halted_next = (cfg_mode == MODE_HALT)
                         && !tail_busy
                         && !init_busy;

  assign halted_next = path_halted_next
                    && !acc_hold
                    && !sym_valid
                    && !sym_take
                    && !pred_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_bank0 <= 1'b0;
      cg_bank1 <= 1'b0;
      cg_update0 <= 1'b0;
      cg_update1 <= 1'b0;
      cg_acc <= 1'b0;
      cg_pred <= 1'b0;
      st_halted <= 1'b0;
      path_halted <= 1'b0;
    end else begin
      cg_bank0 <= bank_needed;
      cg_bank1 <= bank_needed;
      cg_update0 <= update_needed;
      cg_update1 <= update_needed;
      cg_acc <= acc_needed;
      cg_pred <= pred_needed;
      st_halted <= halted_next;
      path_halted <= path_halted_next;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start_now && (sym_valid || acc_hold)));
      assert (!(tap_state == TAP_WATCH && !pass_active));
      assert (!(direct_read && pass_active));
      assert (!((coef_write || ptap_we) && cfg_mode != MODE_HALT));
    end
  end

endmodule
