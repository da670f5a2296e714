// Pilot-window products, per-beat sums and the tone register.
module pjc_est_window
  import pjc_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               beat_first,  // beat 0 in the input register
  input  logic [WINDOW-1:0]                  beat_mask,
  input  logic [WINDOW*LANE_BITS-1:0]        beat_data,
  input  logic signed [COEF_WIDTH-1:0]       coef [WINDOW],
  input  logic                               tone_load,
  output logic signed [TONE_WIDTH-1:0]       tone [4]     // x re, x im, y re, y im
);

  localparam int PRODUCT_WIDTH = COEF_WIDTH + SAMPLE_WIDTH;
  localparam int PAIR_WIDTH = PRODUCT_WIDTH + 1;
  localparam int SUM_WIDTH = 21;

  // PAIR PRODUCTS
  // Products outside the mask are forced to zero after the multiplier, so
  // that data never loaded since power-up cannot reach the sums.
  logic signed [SAMPLE_WIDTH-1:0]  sample [WINDOW][4];
  logic signed [PRODUCT_WIDTH-1:0] product [WINDOW][4];
  logic signed [PAIR_WIDTH-1:0]    pair_next [4][WINDOW/2];
  logic signed [PAIR_WIDTH-1:0]    pair [4][WINDOW/2];
  logic                            pair_first;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      for (int c = 0; c < 4; c++) begin
        sample[i][c] = $signed(beat_data[LANE_BITS*i + SAMPLE_WIDTH*c +: SAMPLE_WIDTH]);
        product[i][c] = beat_mask[i] ? coef[i] * sample[i][c] : PRODUCT_WIDTH'(0);
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < WINDOW/2; k++) begin
        pair_next[c][k] = PAIR_WIDTH'(product[2*k][c]) + PAIR_WIDTH'(product[2*k+1][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < WINDOW/2; k++) begin
        pair[c][k] <= pair_next[c][k];
      end
    end
    pair_first <= beat_first;
  end

  // ACCUMULATION
  // The rounding offset of the tone is loaded with beat 0, so the last beat
  // needs a single five-input sum before the saturation.
  logic signed [SUM_WIDTH-1:0]    sum [4];
  logic signed [SUM_WIDTH-1:0]    sum_next [4];
  logic signed [SUM_WIDTH-4:0]    scaled [4];
  logic signed [TONE_WIDTH-1:0]   tone_next [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sum_next[c] = (pair_first ? SUM_WIDTH'(4) : sum[c])
                  + SUM_WIDTH'(pair[c][0]) + SUM_WIDTH'(pair[c][1])
                  + SUM_WIDTH'(pair[c][2]) + SUM_WIDTH'(pair[c][3]);
      scaled[c] = sum_next[c][SUM_WIDTH-1:3];
      if (&scaled[c][SUM_WIDTH-4:TONE_WIDTH-1] || ~|scaled[c][SUM_WIDTH-4:TONE_WIDTH-1]) begin
        tone_next[c] = scaled[c][TONE_WIDTH-1:0];
      end else begin
        tone_next[c] = scaled[c][SUM_WIDTH-4] ? 16'sh8000 : 16'sh7fff;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      sum[c] <= sum_next[c];
    end
  end

  // TONE REGISTER
  logic tone_clk;

  pjc_clock_gate u_tone_gate (
    .clk       (clk),
    .enable    (tone_load),
    .scan_en   (scan_en),
    .gated_clk (tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    for (int c = 0; c < 4; c++) begin
      tone[c] <= tone_next[c];
    end
  end

endmodule
