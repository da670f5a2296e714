// Demixer butterfly and constant-modulus tap update of both rows.
module pjc_est_demixer
  import pjc_pkg::*;
(
  input  logic                         clk,
  input  logic                         srst_n,
  input  logic                         scan_en,
  input  logic signed [TONE_WIDTH-1:0] tone [4],      // x re, x im, y re, y im
  input  logic                         pair_enable,   // cycle before and cycles of the pair products
  input  logic                         pair_start,    // cycle before the demix or the update products
  input  logic                         update_start,  // cycle before each update product cycle
  input  logic                         mix_sum_load,
  input  logic                         mix_load,
  input  logic                         square_enable,
  input  logic                         square_start,  // cycle before |x'|^2 or the gradient products
  input  logic                         gain_start,    // cycle before each gradient product cycle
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
  // unit 2 t + 1 the two cross products. The Booth-coded operand is the tap
  // for the butterfly and the row gradient for the update, so each of its
  // digits drives one array. The other operand is always the tone of the
  // tap's column. Each unit has its own clock gate and its own copies of the
  // selects, which the synthesis cannot merge, to keep their fanout low. The
  // gate also opens in the cycle before the products, which loads the sums
  // with values that the first product cycle ignores.
  logic signed [TONE_WIDTH-1:0] gain [4];
  logic [33:0]                  pair_sum [8];
  logic [33:0]                  pair_carry [8];
  logic [33:0]                  update_offset;

  assign update_offset = 34'd1 << (5'd2 + 5'(mu_shift));

  for (genvar u = 0; u < 8; u++) begin : g_pair
    localparam int TAP = u / 2;
    localparam int ROW = TAP / 2;
    localparam int COLUMN = TAP % 2;
    localparam bit CROSS = (u % 2) == 1;

    logic        unit_clk;
    logic        high;
    logic        late;         // ~high, for the feedback rows
    logic        update;
    logic        butterfly;    // ~update, for the second operand
    logic [33:0] sum_next;
    logic [33:0] carry_next;
    logic [33:0] unit_sum;
    logic [33:0] unit_carry;
    logic [33:0] mix_offset;

    pjc_clock_gate u_unit_gate (
      .clk       (clk),
      .enable    (pair_enable),
      .scan_en   (scan_en),
      .gated_clk (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
      high <= pair_start;
      late <= ~pair_start;
      update <= update_start;
      butterfly <= ~update_start;
    end

    assign mix_offset = (COLUMN == 0) ? 34'd16 : 34'd0;

    pjc_est_multiplier u_products (
      .high           (high),
      .low            (late),
      .first_a        (update ? gain[2*ROW] : tap[2*TAP]),
      .first_b        (tone[2*COLUMN + (CROSS ? 1 : 0)]),
      .first_negate   (CROSS & update),
      .second_a       (butterfly ? tap[2*TAP+1] : gain[2*ROW+1]),
      .second_b       (tone[2*COLUMN + (CROSS ? 0 : 1)]),
      .second_negate  (!CROSS & butterfly),
      .second_enable  (1'b1),
      .offset         (update ? update_offset : mix_offset),
      .previous_sum   (pair_sum[u]),
      .previous_carry (pair_carry[u]),
      .sum            (sum_next),
      .carry          (carry_next)
    );

    always_ff @(posedge unit_clk) begin
      unit_sum <= sum_next;
      unit_carry <= carry_next;
    end

    assign pair_sum[u] = unit_sum;
    assign pair_carry[u] = unit_carry;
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
      // verilator lint_off UNUSEDSIGNAL
      logic [13:0] low;            // only the carry out of the low bits is kept
      // verilator lint_on UNUSEDSIGNAL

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
    for (int i = 0; i < 4; i++) begin
      mix_sum[i] <= mix_sum_next[i];
    end
    for (int i = 0; i < 4; i++) begin
      mix_carry[i] <= mix_carry_next[i];
    end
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
      // verilator lint_off UNUSEDSIGNAL
      logic [20:0] negated_carry;  // bit 0 is replaced by the rounding bit
      logic [20:0] opposite;       // a negated tone fits in 17 bits
      // verilator lint_on UNUSEDSIGNAL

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
    for (int i = 0; i < 4; i++) begin
      mixed[i] <= mix_next[i];
    end
  end

  // MODULUS AND GRADIENT PRODUCTS
  // Unit 2 r forms 2^24 + 2^11 - |row r|^2 with both products negated, and
  // in the gradient cycles units 2 r and 2 r + 1 each take one component.
  logic signed [TONE_WIDTH-1:0] error [2];
  logic [33:0]                  square_sum [4];
  logic [33:0]                  square_carry [4];

  for (genvar c = 0; c < 4; c++) begin : g_component
    localparam bit PARTNER = (c % 2) == 0;   // also takes the other part of the row for |x'|^2

    logic        unit_clk;
    logic        high;
    logic        late;
    logic        gradient;
    logic        modulus;      // ~gradient, for the negation and the partner
    logic [33:0] sum_next;
    logic [33:0] carry_next;
    logic [33:0] unit_sum;
    logic [33:0] unit_carry;

    pjc_clock_gate u_unit_gate (
      .clk       (clk),
      .enable    (square_enable),
      .scan_en   (scan_en),
      .gated_clk (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
      high <= square_start;
      late <= ~square_start;
      gradient <= gain_start;
      modulus <= ~gain_start;
    end

    pjc_est_multiplier u_square (
      .high           (high),
      .low            (late),
      .first_a        (gradient ? error[c/2] : mixed[c]),
      .first_b        (mixed[c]),
      .first_negate   (modulus),
      .second_a       (PARTNER ? mixed[c|1] : 16'sd0),
      .second_b       (PARTNER ? mixed[c|1] : 16'sd0),
      .second_negate  (1'b1),
      .second_enable  (PARTNER & modulus),
      .offset         ((PARTNER & modulus) ? 34'h10008 : 34'd8),
      .previous_sum   (square_sum[c]),
      .previous_carry (square_carry[c]),
      .sum            (sum_next),
      .carry          (carry_next)
    );

    always_ff @(posedge unit_clk) begin
      unit_sum <= sum_next;
      unit_carry <= carry_next;
    end

    assign square_sum[c] = unit_sum;
    assign square_carry[c] = unit_carry;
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
    // verilator lint_off UNUSEDSIGNAL
    logic [33:0] difference;     // only the sign is needed
    // verilator lint_on UNUSEDSIGNAL

    for (int r = 0; r < 2; r++) begin
      // verilator lint_off UNUSEDSIGNAL
      logic [33:0] value;        // bits below 2^12 only carry
      // verilator lint_on UNUSEDSIGNAL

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
    for (int i = 0; i < 2; i++) begin
      error[i] <= error_next[i];
    end
    x_weaker <= x_weaker_next;
  end

  // ROW GRADIENT
  logic signed [TONE_WIDTH-1:0] gain_next [4];
  logic                         gain_clk;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      // verilator lint_off UNUSEDSIGNAL
      logic [33:0] value;        // bits below 2^12 only carry, bit 33 repeats bit 32
      // verilator lint_on UNUSEDSIGNAL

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
    for (int i = 0; i < 4; i++) begin
      gain[i] <= gain_next[i];
    end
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
      // verilator lint_off UNUSEDSIGNAL
      logic [33:0] value;        // bits below 2^11 only carry
      // verilator lint_on UNUSEDSIGNAL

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
    for (int i = 0; i < 8; i++) begin
      step[i] <= step_next[i];
    end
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
      for (int i = 0; i < 8; i++) begin
        tap[i] <= tap_next[i];
      end
    end
  end

  // CARRY-SAVE COMPRESSORS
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
