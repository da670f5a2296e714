// Demixer butterfly and constant-modulus tap update of both rows.
module pjc_est_demixer
  import pjc_pkg::*;
(
  input  logic                         clk,
  input  logic                         srst_n,
  input  logic                         scan_en,
  input  logic signed [TONE_WIDTH-1:0] tone [4],      // x re, x im, y re, y im
  input  logic                         mix_high,
  input  logic                         mix_load,
  input  logic                         power_high,
  input  logic                         error_load,
  input  logic                         gain_first,
  input  logic                         gain_high,
  input  logic                         gain_load,
  input  logic                         update_first,
  input  logic                         update_high,
  input  logic                         delta_load,
  input  logic                         tap_commit,
  input  logic [3:0]                   mu_shift,
  output logic signed [TONE_WIDTH-1:0] mixed [4],     // x' re, x' im, y' re, y' im
  output logic [31:0]                  power [2],     // |x'|^2, |y'|^2
  output logic signed [TAP_WIDTH-1:0]  tap [8],       // hxx, hxy, hyx, hyy, re then im
  output logic                         tap_saturated
);

  // SHARED MULTIPLIERS
  // Tap t = 2 r + b (row r, tone b) owns four multipliers whose b operand is
  // always tone b. The a operand is the tap for the butterfly and the row
  // gradient g for the update.
  logic signed [TONE_WIDTH-1:0]   gain [4];
  logic signed [TONE_WIDTH-1:0]   factor_re [4];
  logic signed [TONE_WIDTH-1:0]   factor_im [4];
  logic signed [2*TONE_WIDTH-1:0] re_re [4];
  logic signed [2*TONE_WIDTH-1:0] im_im [4];
  logic signed [2*TONE_WIDTH-1:0] re_im [4];
  logic signed [2*TONE_WIDTH-1:0] im_re [4];
  logic                           update_select;
  logic                           butterfly_high;

  assign update_select = update_first | update_high;
  assign butterfly_high = mix_high | update_high;

  for (genvar t = 0; t < 4; t++) begin : g_tap
    localparam int ROW = t / 2;
    localparam int TONE = t % 2;

    assign factor_re[t] = update_select ? gain[2*ROW] : tap[2*t];
    assign factor_im[t] = update_select ? gain[2*ROW+1] : tap[2*t+1];

    pjc_est_multiplier u_re_re (
      .clk     (clk),
      .high    (butterfly_high),
      .a       (factor_re[t]),
      .b       (tone[2*TONE]),
      .product (re_re[t])
    );

    pjc_est_multiplier u_im_im (
      .clk     (clk),
      .high    (butterfly_high),
      .a       (factor_im[t]),
      .b       (tone[2*TONE+1]),
      .product (im_im[t])
    );

    pjc_est_multiplier u_re_im (
      .clk     (clk),
      .high    (butterfly_high),
      .a       (factor_re[t]),
      .b       (tone[2*TONE+1]),
      .product (re_im[t])
    );

    pjc_est_multiplier u_im_re (
      .clk     (clk),
      .high    (butterfly_high),
      .a       (factor_im[t]),
      .b       (tone[2*TONE]),
      .product (im_re[t])
    );
  end

  // BUTTERFLY OUTPUT
  logic signed [33:0]           mix_sum [4];
  logic signed [TONE_WIDTH-1:0] mix_next [4];
  logic                         mix_clk;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      mix_sum[2*r] = 34'(re_re[2*r]) - 34'(im_im[2*r]) + 34'(re_re[2*r+1]) - 34'(im_im[2*r+1])
                   + 34'sd4096;
      mix_sum[2*r+1] = 34'(re_im[2*r]) + 34'(im_re[2*r]) + 34'(re_im[2*r+1]) + 34'(im_re[2*r+1])
                     + 34'sd4096;
    end
    for (int c = 0; c < 4; c++) begin
      if (&mix_sum[c][33:28] || ~|mix_sum[c][33:28]) begin
        mix_next[c] = mix_sum[c][28:13];
      end else begin
        mix_next[c] = mix_sum[c][33] ? 16'sh8000 : 16'sh7fff;
      end
    end
  end

  pjc_clock_gate u_mix_gate (
    .clk       (clk),
    .enable    (mix_load),
    .scan_en   (scan_en),
    .gated_clk (mix_clk)
  );

  always_ff @(posedge mix_clk) begin
    for (int c = 0; c < 4; c++) begin
      mixed[c] <= mix_next[c];
    end
  end

  // MODULUS AND GRADIENT MULTIPLIERS
  // Each multiplier keeps one component of x' or y' as b and takes the same
  // component for |x'|^2 and the row error for the gradient.
  logic signed [TONE_WIDTH-1:0]   error [2];
  logic signed [TONE_WIDTH-1:0]   square_factor [4];
  logic signed [2*TONE_WIDTH-1:0] square [4];
  logic                           gain_select;
  logic                           square_high;

  assign gain_select = gain_first | gain_high;
  assign square_high = power_high | gain_high;

  for (genvar c = 0; c < 4; c++) begin : g_component
    assign square_factor[c] = gain_select ? error[c/2] : mixed[c];

    pjc_est_multiplier u_square (
      .clk     (clk),
      .high    (square_high),
      .a       (square_factor[c]),
      .b       (mixed[c]),
      .product (square[c])
    );
  end

  // ROW ERROR
  logic [32:0]                  power_sum [2];
  logic signed [33:0]           error_sum [2];
  logic signed [TONE_WIDTH-1:0] error_next [2];
  logic                         error_clk;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      power_sum[r] = 33'($unsigned(square[2*r])) + 33'($unsigned(square[2*r+1]));
      error_sum[r] = 34'sd16779264 - $signed({1'b0, power_sum[r]});
      if (&error_sum[r][33:27] || ~|error_sum[r][33:27]) begin
        error_next[r] = error_sum[r][27:12];
      end else begin
        error_next[r] = error_sum[r][33] ? 16'sh8000 : 16'sh7fff;
      end
    end
  end

  pjc_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (error_load),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    for (int r = 0; r < 2; r++) begin
      power[r] <= power_sum[r][31:0];
    end
    for (int r = 0; r < 2; r++) begin
      error[r] <= error_next[r];
    end
  end

  // ROW GRADIENT
  logic signed [32:0]           gain_sum [4];
  logic signed [TONE_WIDTH-1:0] gain_next [4];
  logic                         gain_clk;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      gain_sum[c] = 33'(square[c]) + 33'sd2048;
      if (&gain_sum[c][32:27] || ~|gain_sum[c][32:27]) begin
        gain_next[c] = gain_sum[c][27:12];
      end else begin
        gain_next[c] = gain_sum[c][32] ? 16'sh8000 : 16'sh7fff;
      end
    end
  end

  pjc_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (gain_load),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    for (int c = 0; c < 4; c++) begin
      gain[c] <= gain_next[c];
    end
  end

  // TAP STEP
  // d = g conj(tb) with the rounding offset of the step added here, so the
  // commit cycle holds only the shift, one add and the saturation.
  logic signed [33:0] round_offset;
  logic signed [33:0] delta_next [8];
  logic signed [33:0] delta [8];
  logic               delta_clk;

  assign round_offset = 34'sd1 <<< (5'd10 + 5'(mu_shift));

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      delta_next[2*t] = 34'(re_re[t]) + 34'(im_im[t]) + round_offset;
      delta_next[2*t+1] = 34'(im_re[t]) - 34'(re_im[t]) + round_offset;
    end
  end

  pjc_clock_gate u_delta_gate (
    .clk       (clk),
    .enable    (delta_load),
    .scan_en   (scan_en),
    .gated_clk (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    for (int i = 0; i < 8; i++) begin
      delta[i] <= delta_next[i];
    end
  end

  // TAP COMMIT
  logic signed [22:0]          step [8];
  logic signed [23:0]          tap_sum [8];
  logic signed [TAP_WIDTH-1:0] tap_next [8];
  logic [7:0]                  clipped;
  logic                        tap_clk;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      step[i] = 23'((delta[i] >>> 11) >>> mu_shift);
      tap_sum[i] = 24'(tap[i]) + 24'(step[i]);
      clipped[i] = !(&tap_sum[i][23:15] || ~|tap_sum[i][23:15]);
      if (clipped[i]) begin
        tap_next[i] = tap_sum[i][23] ? 16'sh8000 : 16'sh7fff;
      end else begin
        tap_next[i] = tap_sum[i][15:0];
      end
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

endmodule
