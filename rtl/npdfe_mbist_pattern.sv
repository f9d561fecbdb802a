// ---------------------------------------------------------------------------
// npdfe_mbist_pattern.sv   self-test data word of one background
// ---------------------------------------------------------------------------

module npdfe_mbist_pattern (
  input  logic [2:0]  background,
  input  logic        polarity,
  output logic [31:0] word
);

  // Background b > 0 sets bit j where bit b - 1 of j is 0, which gives
  // 0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF and 0x0000FFFF.
  // Background 0 is solid.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [4:0] position;
      position = 5'(j);
      word[j] = polarity;
      for (int b = 1; b <= 5; b++) begin
        if (background == 3'(b)) begin
          word[j] = !position[b - 1] ^ polarity;
        end
      end
    end
  end

endmodule
