// Demixer butterfly and constant-modulus tap update of both rows.
module pjc_est_demixer
  import pjc_pkg::*;
(
  input  logic                         clk,
  input  logic                         srst_n,
  input  logic                         scan_en,
  input  logic signed [TONE_WIDTH-1:0] tone [4],      // x re, x im, y re, y im
  input  logic                         pair_high,     // first cycle of the demix or the update products
  input  logic                         pair_load,
  input  logic                         update_select,
  input  logic                         mix_sum_load,
  input  logic                         mix_load,
  input  logic                         square_high,   // first cycle of |x'|^2 or of the gradient products
  input  logic                         square_load,
  input  logic                         gain_select,
  input  logic                         error_load,
  input  logic                         gain_load,
  input  logic                         step_load,
  input  logic                         tap_commit,
  input  logic [3:0]                   mu_shift,
  output logic signed [TONE_WIDTH-1:0] mixed [4],     // x' re, x' im, y' re, y' im
  output logic signed [16:0]           turned_re [2], // x' and y' after the half-turn step
  output logic signed [16:0]           turned_im [2],
  output logic [1:0]                   half_turn,
  output logic                         x_weaker,      // |x'|^2 < |y'|^2
  output logic signed [TAP_WIDTH-1:0]  tap [8],       // hxx, hxy, hyx, hyy, re then im
  output logic                         tap_saturated
);

  // PAIR PRODUCTS
  // Unit 2 t sums the real-real and imaginary-imaginary products of tap t,
  // unit 2 t + 1 the two cross products. The a operand is the tap for the
  // butterfly and the row gradient for the update, the b operand is always
  // the tone of the tap's column.
  logic signed [TONE_WIDTH-1:0] gain [4];
  logic [33:0]                  pair_sum [8];
  logic [33:0]                  pair_carry [8];
  logic [33:0]                  pair_sum_next [8];
  logic [33:0]                  pair_carry_next [8];
  logic [33:0]                  update_offset;
  logic                         pair_clk;

  assign update_offset = 34'd1 << (5'd2 + 5'(mu_shift));

  for (genvar t = 0; t < 4; t++) begin : g_tap
    localparam int ROW = t / 2;
    localparam int COLUMN = t % 2;

    logic signed [TONE_WIDTH-1:0] factor_re;
    logic signed [TONE_WIDTH-1:0] factor_im;
    logic [33:0]                  mix_offset;

    assign factor_re = update_select ? gain[2*ROW] : tap[2*t];
    assign factor_im = update_select ? gain[2*ROW+1] : tap[2*t+1];
    assign mix_offset = (COLUMN == 0) ? 34'd16 : 34'd0;

    pjc_est_multiplier u_direct (
      .high           (pair_high),
      .first_a        (factor_re),
      .first_b        (tone[2*COLUMN]),
      .first_negate   (1'b0),
      .second_a       (factor_im),
      .second_b       (tone[2*COLUMN+1]),
      .second_negate  (~update_select),
      .second_enable  (1'b1),
      .offset         (update_select ? update_offset : mix_offset),
      .previous_sum   (pair_sum[2*t]),
      .previous_carry (pair_carry[2*t]),
      .sum            (pair_sum_next[2*t]),
      .carry          (pair_carry_next[2*t])
    );

    pjc_est_multiplier u_cross (
      .high           (pair_high),
      .first_a        (factor_re),
      .first_b        (tone[2*COLUMN+1]),
      .first_negate   (update_select),
      .second_a       (factor_im),
      .second_b       (tone[2*COLUMN]),
      .second_negate  (1'b0),
      .second_enable  (1'b1),
      .offset         (update_select ? update_offset : mix_offset),
      .previous_sum   (pair_sum[2*t+1]),
      .previous_carry (pair_carry[2*t+1]),
      .sum            (pair_sum_next[2*t+1]),
      .carry          (pair_carry_next[2*t+1])
    );
  end

  pjc_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sum <= pair_sum_next;
    pair_carry <= pair_carry_next;
  end

  // BUTTERFLY SUMS
  // Component c adds units 4 r + p and 4 r + 2 + p (row r, part p). Only
  // bits 33:13 are kept, with the carry out of the bits below.
  logic [20:0] mix_sum_next [4];
  logic [20:0] mix_carry_next [4];
  logic [3:0]  mix_round_next;
  logic [20:0] mix_sum [4];
  logic [20:0] mix_carry [4];
  logic [3:0]  mix_round;
  logic        mix_sum_clk;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [33:0] partial_sum;
      logic [33:0] partial_carry;
      logic [33:0] final_sum;
      logic [33:0] final_carry;
      logic [13:0] low;

      {partial_sum, partial_carry} = compress(pair_sum[4*(c/2)+c%2], pair_carry[4*(c/2)+c%2],
                                              pair_sum[4*(c/2)+2+c%2]);
      {final_sum, final_carry} = compress(partial_sum, partial_carry, pair_carry[4*(c/2)+2+c%2]);
      low = {1'b0, final_sum[12:0]} + {1'b0, final_carry[12:0]};
      mix_sum_next[c] = final_sum[33:13];
      mix_carry_next[c] = final_carry[33:13];
      mix_round_next[c] = low[13];
    end
  end

  pjc_clock_gate u_mix_sum_gate (
    .clk       (clk),
    .enable    (mix_sum_load),
    .scan_en   (scan_en),
    .gated_clk (mix_sum_clk)
  );

  always_ff @(posedge mix_sum_clk) begin
    mix_sum <= mix_sum_next;
    mix_carry <= mix_carry_next;
    mix_round <= mix_round_next;
  end

  // DEMIXED TONES
  // The negated tones are formed beside them for the half-turn step of the
  // phase CORDIC, which loads its start vector at the same edge.
  logic signed [TONE_WIDTH-1:0] mix_next [4];
  logic signed [16:0]           negated [4];
  logic                         mix_clk;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [20:0] value;
      logic [20:0] negated_sum;
      logic [20:0] negated_carry;
      logic [20:0] opposite;

      value = mix_sum[c] + mix_carry[c] + 21'(mix_round[c]);
      mix_next[c] = saturate(value);
      {negated_sum, negated_carry} = compress21(~mix_sum[c], ~mix_carry[c], 21'd1);
      opposite = negated_sum + {negated_carry[20:1], ~mix_round[c]};
      if (&value[20:15] || ~|value[20:15]) begin
        negated[c] = opposite[16:0];
      end else begin
        negated[c] = value[20] ? 17'sd32768 : -17'sd32767;
      end
    end
    for (int r = 0; r < 2; r++) begin
      half_turn[r] = mix_next[2*r][15];
      turned_re[r] = half_turn[r] ? negated[2*r] : 17'(mix_next[2*r]);
      turned_im[r] = half_turn[r] ? negated[2*r+1] : 17'(mix_next[2*r+1]);
    end
  end

  pjc_clock_gate u_mix_gate (
    .clk       (clk),
    .enable    (mix_load),
    .scan_en   (scan_en),
    .gated_clk (mix_clk)
  );

  always_ff @(posedge mix_clk) begin
    mixed <= mix_next;
  end

  // MODULUS AND GRADIENT PRODUCTS
  // Unit 2 r forms 2^24 + 2^11 - |row r|^2 with both products negated, and
  // in the gradient cycles units 2 r and 2 r + 1 each take one component.
  logic signed [TONE_WIDTH-1:0] error [2];
  logic [33:0]                  square_sum [4];
  logic [33:0]                  square_carry [4];
  logic [33:0]                  square_sum_next [4];
  logic [33:0]                  square_carry_next [4];
  logic                         square_clk;

  for (genvar c = 0; c < 4; c++) begin : g_component
    localparam bit PARTNER = (c % 2) == 0;   // also takes the other part of the row for |x'|^2

    pjc_est_multiplier u_square (
      .high           (square_high),
      .first_a        (gain_select ? error[c/2] : mixed[c]),
      .first_b        (mixed[c]),
      .first_negate   (~gain_select),
      .second_a       (PARTNER ? mixed[c|1] : 16'sd0),
      .second_b       (PARTNER ? mixed[c|1] : 16'sd0),
      .second_negate  (1'b1),
      .second_enable  (PARTNER & ~gain_select),
      .offset         ((PARTNER & ~gain_select) ? 34'h10008 : 34'd8),
      .previous_sum   (square_sum[c]),
      .previous_carry (square_carry[c]),
      .sum            (square_sum_next[c]),
      .carry          (square_carry_next[c])
    );
  end

  pjc_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (square_load),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_sum <= square_sum_next;
    square_carry <= square_carry_next;
  end

  // ROW ERROR
  // The row error never exceeds 2^12, so only the negative bound is checked.
  // The weaker row is found from the same carry-save sums, since the larger
  // 2^24 + 2^11 - |x'|^2 belongs to the weaker tone.
  logic signed [TONE_WIDTH-1:0] error_next [2];
  logic                         x_weaker_next;
  logic                         error_clk;

  always_comb begin
    logic [33:0] partial_sum;
    logic [33:0] partial_carry;
    logic [33:0] final_sum;
    logic [33:0] final_carry;
    logic [33:0] difference;

    for (int r = 0; r < 2; r++) begin
      logic [33:0] value;

      value = square_sum[2*r] + square_carry[2*r];
      error_next[r] = (value[33] && !(&value[32:27])) ? 16'sh8000 : value[27:12];
    end

    {partial_sum, partial_carry} = compress(square_sum[2], square_carry[2], ~square_sum[0]);
    {final_sum, final_carry} = compress(partial_sum, partial_carry | 34'd1, ~square_carry[0]);
    difference = final_sum + (final_carry | 34'd1);
    x_weaker_next = difference[33];
  end

  pjc_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (error_load),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= error_next;
    x_weaker <= x_weaker_next;
  end

  // ROW GRADIENT
  logic signed [TONE_WIDTH-1:0] gain_next [4];
  logic                         gain_clk;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [33:0] value;

      value = square_sum[c] + square_carry[c];
      gain_next[c] = saturate(value[32:12]);
    end
  end

  pjc_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (gain_load),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= gain_next;
  end

  // TAP STEP
  // The rounding offset 2^(10+m) is already in the pair sums, so the step is
  // the sum shifted right by 11 + m, and the shift is done before the step
  // register to keep it out of the commit adder.
  logic signed [22:0] step_next [8];
  logic signed [22:0] step [8];
  logic               step_clk;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [33:0] value;

      value = pair_sum[i] + pair_carry[i];
      step_next[i] = $signed(value[33:11]) >>> mu_shift;
    end
  end

  pjc_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_load),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step <= step_next;
  end

  // TAP COMMIT
  logic signed [TAP_WIDTH-1:0] tap_next [8];
  logic [7:0]                  clipped;
  logic                        tap_clk;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [23:0] value;

      value = 24'(tap[i]) + 24'(step[i]);
      clipped[i] = !(&value[23:15] || ~|value[23:15]);
      tap_next[i] = clipped[i] ? (value[23] ? 16'sh8000 : 16'sh7fff) : value[15:0];
    end
  end

  assign tap_saturated = |clipped;

  pjc_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (tap_commit | ~srst_n),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (!srst_n) begin
      for (int i = 0; i < 8; i++) begin
        tap[i] <= (i == 0 || i == 6) ? 16'sd8192 : 16'sd0;
      end
    end else begin
      tap <= tap_next;
    end
  end

  // HELPERS
  function automatic logic [67:0] compress(logic [33:0] x, logic [33:0] y, logic [33:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  function automatic logic [41:0] compress21(logic [20:0] x, logic [20:0] y, logic [20:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  function automatic logic signed [15:0] saturate(logic [20:0] value);
    if (&value[20:15] || ~|value[20:15]) begin
      return value[15:0];
    end
    return value[20] ? 16'sh8000 : 16'sh7fff;
  endfunction

endmodule
