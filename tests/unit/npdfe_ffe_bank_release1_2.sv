// ---------------------------------------------------------------------------
// npdfe_ffe_bank_release1_2.sv   FFE bank of release 1.2, reference of the retimed bank
// ---------------------------------------------------------------------------

module npdfe_ffe_bank_release1_2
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

  logic [SAMPLE_W-1:0]                 sample_low;
  logic [SAMPLE_W-1:0]                 sample_high;
  logic [SAMPLE_W-1:0]                 held_sample;
  logic [SAMPLE_W-1:0]                 new_sample;
  logic [LANES-1:0][SAMPLE_W-1:0]      next_window;
  logic [LANES-1:0][SAMPLE_W-1:0]      window;
  logic [LANES-1:0][MULT_COEF_W-1:0]   lane_coef;

  assign sample_low = sample_word[SAMPLE_W-1:0];
  assign sample_high = sample_word[16 +: SAMPLE_W];
  assign new_sample = window_odd ? sample_high : held_sample;

  // -------------------------------------------------------------------------
  // Next pass's first window
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_window <= '0;
    end else if (next_load) begin
      next_window[2 * next_index] <= sample_low;
      next_window[2 * next_index + 1] <= sample_high;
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
  // Coefficient broadcast
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_coef <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_coef[lane] <= coef_word[COEF_W-1 -: MULT_COEF_W];
      end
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
    logic [PROD_W-1:0]                 sum_q;
    logic [PROD_W-1:0]                 carry_q;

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
          magnitude = {lane_coef[lane][MULT_COEF_W-1], lane_coef[lane]};
        end else if (digit_two) begin
          magnitude = {lane_coef[lane], 1'b0};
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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q <= '0;
        carry_q <= '0;
      end else begin
        sum_q <= sum_row;
        carry_q <= carry_row;
      end
    end

    // Final product
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product[lane] <= '0;
      end else begin
        product[lane] <= sum_q + carry_q;
      end
    end

  end

endmodule
