// ---------------------------------------------------------------------------
// npdfe_tap_update.sv   sign-error LMS update of one tap bank
// ---------------------------------------------------------------------------

module npdfe_tap_update
  import npdfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [WORD_W-1:0]           sample_word,
  input  logic                        next_load,
  input  logic [WORD_INDEX_W-1:0]     next_index,
  input  logic                        window_load,
  input  logic                        window_shift,
  input  logic                        window_odd,
  input  logic [LANES-1:0]            sign_adapt,
  input  logic [LANES-1:0]            sign_neg,
  input  logic [MU_F_W-1:0]           mu_f,
  input  logic [WORD_W-1:0]           coef_word,
  input  logic                        coef_apply,
  input  logic [ADDR_W-1:0]           coef_index,
  input  logic                        host_write,
  input  logic [ADDR_W-1:0]           host_addr,
  input  logic [COEF_W-1:0]           host_data,
  output logic                        b_men,
  output logic [ADDR_W-1:0]           b_addr,
  output logic [WORD_W-1:0]           b_wdata
);

  localparam int ROWS = LANES + 1;
  localparam int COUNT_W = $clog2(LANES + 1);
  localparam int DIFF_W = COEF_W + 1;

  // Rows left after one level of 3:2 compressors
  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int tree_levels(input int rows);
    int remaining;
    int levels;
    remaining = rows;
    levels = 0;
    while (remaining > 2) begin
      remaining = rows_after(remaining);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at(input int level);
    int remaining;
    remaining = ROWS;
    for (int step = 0; step < level; step++) begin
      remaining = rows_after(remaining);
    end
    return remaining;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  // Each term enters with its sign bit inverted. This constant removes the
  // offset that leaves in the sum.
  localparam logic [GRADIENT_W-1:0] TERM_OFFSET = GRADIENT_W'(-(LANES * (1 << (SAMPLE_W - 1))));

  logic [SAMPLE_W-1:0]                 sample_low;
  logic [SAMPLE_W-1:0]                 sample_high;
  logic [SAMPLE_W-1:0]                 held_sample;
  logic [SAMPLE_W-1:0]                 new_sample;
  logic [LANES-1:0][SAMPLE_W-1:0]      next_window;
  logic [LANES-1:0][SAMPLE_W-1:0]      window;

  assign sample_low = sample_word[SAMPLE_W-1:0];
  assign sample_high = sample_word[16 +: SAMPLE_W];
  assign new_sample = window_odd ? sample_high : held_sample;

  // -------------------------------------------------------------------------
  // Update window, same steps as the FFE window
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_window <= '0;
    end else if (next_load) begin
      next_window[2 * next_index] <= sample_low;
      next_window[2 * next_index + 1] <= sample_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sample <= '0;
    end else if (window_shift && window_odd) begin
      held_sample <= sample_low;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (window_load) begin
      window <= next_window;
    end else if (window_shift) begin
      window <= {window[LANES-2:0], new_sample};
    end
  end

  // -------------------------------------------------------------------------
  // Gradient terms
  // -------------------------------------------------------------------------

  logic [ROWS-1:0][GRADIENT_W-1:0]     terms;
  logic [COUNT_W-1:0]                  negative_count;

  always_comb begin
    negative_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      negative_count = negative_count + COUNT_W'(sign_adapt[lane] & sign_neg[lane]);
    end
  end

  always_comb begin
    logic [SAMPLE_W-1:0] term;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!sign_adapt[lane]) begin
        term = '0;
      end else if (sign_neg[lane]) begin
        term = ~window[lane];
      end else begin
        term = window[lane];
      end
      term[SAMPLE_W-1] = ~term[SAMPLE_W-1];
      terms[lane] = GRADIENT_W'(term);
    end
    terms[LANES] = TERM_OFFSET + GRADIENT_W'(negative_count);
  end

  // -------------------------------------------------------------------------
  // Carry-save tree down to two rows
  // -------------------------------------------------------------------------

  for (genvar level = 0; level < LEVELS; level++) begin : g_level

    localparam int IN_ROWS = rows_at(level);
    localparam int OUT_ROWS = rows_after(IN_ROWS);
    localparam int GROUPS = IN_ROWS / 3;

    logic [IN_ROWS-1:0][GRADIENT_W-1:0]  in_rows;
    logic [OUT_ROWS-1:0][GRADIENT_W-1:0] out_rows;

    if (level == 0) begin : g_first
      assign in_rows = terms;
    end else begin : g_next
      assign in_rows = g_level[level - 1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [GRADIENT_W-1:0] a;
      logic [GRADIENT_W-1:0] b;
      logic [GRADIENT_W-1:0] c;
      assign a = in_rows[3 * group];
      assign b = in_rows[3 * group + 1];
      assign c = in_rows[3 * group + 2];
      assign out_rows[2 * group] = a ^ b ^ c;
      assign out_rows[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_rest
      assign out_rows[2 * GROUPS + rest] = in_rows[3 * GROUPS + rest];
    end

  end

  // -------------------------------------------------------------------------
  // Pipeline
  // -------------------------------------------------------------------------

  logic [GRADIENT_W-1:0]  sum_q;
  logic [GRADIENT_W-1:0]  carry_q;
  logic [GRADIENT_W-1:0]  gradient;
  logic [STEP_W-1:0]      step_q;
  logic [COEF_W-1:0]      coef_1;
  logic [COEF_W-1:0]      coef_2;
  logic [COEF_W-1:0]      coef_3;
  logic                   apply_1;
  logic                   apply_2;
  logic                   apply_3;
  logic [ADDR_W-1:0]      index_1;
  logic [ADDR_W-1:0]      index_2;
  logic [ADDR_W-1:0]      index_3;
  logic [DIFF_W-1:0]      difference;
  logic [COEF_W-1:0]      updated;
  logic                   wb_valid;
  logic [ADDR_W-1:0]      wb_addr;
  logic [COEF_W-1:0]      wb_data;

  // Coefficient and address alongside the gradient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_1 <= '0;
      coef_2 <= '0;
      coef_3 <= '0;
      apply_1 <= 1'b0;
      apply_2 <= 1'b0;
      apply_3 <= 1'b0;
      index_1 <= '0;
      index_2 <= '0;
      index_3 <= '0;
    end else begin
      coef_1 <= coef_word[COEF_W-1:0];
      coef_2 <= coef_1;
      coef_3 <= coef_2;
      apply_1 <= coef_apply;
      apply_2 <= apply_1;
      apply_3 <= apply_2;
      index_1 <= coef_index;
      index_2 <= index_1;
      index_3 <= index_2;
    end
  end

  // Stage 1, two rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= g_level[LEVELS - 1].out_rows[0];
      carry_q <= g_level[LEVELS - 1].out_rows[1];
    end
  end

  // Stage 2, scaled gradient
  assign gradient = sum_q + carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= STEP_W'(signed'(gradient)) << mu_f;
    end
  end

  // Stage 3, saturated new coefficient
  assign difference = DIFF_W'(signed'(coef_3)) - DIFF_W'(signed'(step_q));

  always_comb begin
    if (difference[DIFF_W-1] == difference[DIFF_W-2]) begin
      updated = difference[COEF_W-1:0];
    end else if (difference[DIFF_W-1]) begin
      updated = {1'b1, {(COEF_W - 1){1'b0}}};
    end else begin
      updated = {1'b0, {(COEF_W - 1){1'b1}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_addr <= '0;
      wb_data <= '0;
    end else begin
      wb_valid <= apply_3;
      wb_addr <= index_3;
      wb_data <= updated;
    end
  end

  // -------------------------------------------------------------------------
  // Port B: write-back, or a host or reset write
  // -------------------------------------------------------------------------

  assign b_men = wb_valid || host_write;
  assign b_addr = wb_valid ? wb_addr : host_addr;
  assign b_wdata = WORD_W'(wb_valid ? wb_data : host_data);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wb_valid && host_write));
    end
  end

endmodule
