// ---------------------------------------------------------------------------
// npdfe_ffe_bank.sv   FFE tap bank: sample window and lane multipliers
// ---------------------------------------------------------------------------

module npdfe_ffe_bank
  import npdfe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [WORD_W-1:0]                   sample_word,
  input  logic                                next_load,
  input  logic [WORD_INDEX_W-1:0]             next_index,
  input  logic                                window_load,
  input  logic                                window_shift,
  input  logic                                window_odd,
  input  logic [WORD_W-1:0]                   coef_word,
  output logic [LANES-1:0][PROD_W-1:0]        product
);

  localparam int DIGITS = SAMPLE_W / 2;
  localparam int ROW_W = MULT_COEF_W + 1;

  // Sign extension of every Booth row is replaced by an inverted row sign
  // bit and this constant.
  function automatic logic [PROD_W-1:0] sign_correction();
    logic [PROD_W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (PROD_W'(1) << (MULT_COEF_W + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [PROD_W-1:0] CORRECTION = sign_correction();

  function automatic logic [PROD_W-1:0] carry_of(
    input logic [PROD_W-1:0] a,
    input logic [PROD_W-1:0] b,
    input logic [PROD_W-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // The window and the coefficient reach the lanes one cycle after the
  // memories deliver them, and each lane forms its product in one cycle.
  // Every path from an input to a product passes three registers, as in the
  // schedule, but the wide carry-save pair between the rows and the product
  // is gone: 27 input registers and one coefficient pair stand in for 480
  // pair registers and 140 lane copies of the coefficient, which saves
  // their clock power.
  logic [SAMPLE_W-1:0]                 sample_low;
  logic [SAMPLE_W-1:0]                 sample_high;
  logic                                load_q;
  logic [WORD_INDEX_W-1:0]             index_q;
  logic                                window_load_q;
  logic                                window_shift_q;
  logic                                window_odd_q;
  logic [SAMPLE_W-1:0]                 held_sample;
  logic [SAMPLE_W-1:0]                 new_sample;
  logic [LANES-1:0][SAMPLE_W-1:0]      next_window;
  logic [LANES-1:0][SAMPLE_W-1:0]      window;
  logic [MULT_COEF_W-1:0]              coef_q;
  logic [MULT_COEF_W-1:0]              lane_coef;

  // -------------------------------------------------------------------------
  // Inputs, one cycle late
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_low <= '0;
      sample_high <= '0;
      load_q <= 1'b0;
      index_q <= '0;
      window_load_q <= 1'b0;
      window_shift_q <= 1'b0;
      window_odd_q <= 1'b0;
    end else begin
      sample_low <= sample_word[SAMPLE_W-1:0];
      sample_high <= sample_word[16 +: SAMPLE_W];
      load_q <= next_load;
      index_q <= next_index;
      window_load_q <= window_load;
      window_shift_q <= window_shift;
      window_odd_q <= window_odd;
    end
  end

  assign new_sample = window_odd_q ? sample_high : held_sample;

  // -------------------------------------------------------------------------
  // Next pass's first window
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_window <= '0;
    end else if (load_q) begin
      next_window[2 * index_q] <= sample_low;
      next_window[2 * index_q + 1] <= sample_high;
    end
  end

  // -------------------------------------------------------------------------
  // Window, one older sample per cycle
  // -------------------------------------------------------------------------

  // A read returns two samples. The odd step takes the newer one and keeps
  // the older one for the even step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sample <= '0;
    end else if (window_shift_q && window_odd_q) begin
      held_sample <= sample_low;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (window_load_q) begin
      window <= next_window;
    end else if (window_shift_q) begin
      window <= {window[LANES-2:0], new_sample};
    end
  end

  // -------------------------------------------------------------------------
  // Coefficient, two stages, one copy for all lanes
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_q <= '0;
      lane_coef <= '0;
    end else begin
      coef_q <= coef_word[COEF_W-1 -: MULT_COEF_W];
      lane_coef <= coef_q;
    end
  end

  // -------------------------------------------------------------------------
  // Lane multipliers
  // -------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [SAMPLE_W:0]                 booth_bits;
    logic [DIGITS:0][PROD_W-1:0]       rows;
    logic [PROD_W-1:0]                 sum_a;
    logic [PROD_W-1:0]                 carry_a;
    logic [PROD_W-1:0]                 sum_b;
    logic [PROD_W-1:0]                 carry_b;
    logic [PROD_W-1:0]                 sum_c;
    logic [PROD_W-1:0]                 carry_c;
    logic [PROD_W-1:0]                 sum_row;
    logic [PROD_W-1:0]                 carry_row;

    assign booth_bits = {window[lane], 1'b0};

    // Radix-4 Booth rows of the sample
    always_comb begin
      logic             digit_neg;
      logic             digit_one;
      logic             digit_two;
      logic [2:0]       bits;
      logic [ROW_W-1:0] magnitude;
      logic [ROW_W-1:0] row;
      rows[DIGITS] = CORRECTION;
      for (int digit = 0; digit < DIGITS; digit++) begin
        bits = booth_bits[2 * digit +: 3];
        digit_neg = bits[2] & ~(bits[1] & bits[0]);
        digit_one = bits[1] ^ bits[0];
        digit_two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        if (digit_one) begin
          magnitude = {lane_coef[MULT_COEF_W-1], lane_coef};
        end else if (digit_two) begin
          magnitude = {lane_coef, 1'b0};
        end else begin
          magnitude = '0;
        end
        row = magnitude ^ {ROW_W{digit_neg}};
        row[ROW_W-1] = ~row[ROW_W-1];
        rows[digit] = PROD_W'(row) << (2 * digit);
        rows[DIGITS][2 * digit] = digit_neg;
      end
    end

    // Six rows to two
    assign sum_a = rows[0] ^ rows[1] ^ rows[2];
    assign carry_a = carry_of(rows[0], rows[1], rows[2]);
    assign sum_b = rows[3] ^ rows[4] ^ rows[5];
    assign carry_b = carry_of(rows[3], rows[4], rows[5]);
    assign sum_c = sum_a ^ carry_a ^ sum_b;
    assign carry_c = carry_of(sum_a, carry_a, sum_b);
    assign sum_row = sum_c ^ carry_c ^ carry_b;
    assign carry_row = carry_of(sum_c, carry_c, carry_b);

    // Final product
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product[lane] <= '0;
      end else begin
        product[lane] <= sum_row + carry_row;
      end
    end

  end

endmodule
