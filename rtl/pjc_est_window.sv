// Pilot-window products, carry-save window sums and the tone register.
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

  localparam int SUM_WIDTH = 21;
  localparam int GROUPS = 2;
  localparam int GROUP_ROWS = 4 * (WINDOW / GROUPS) + 2;

  // Every Booth row is stored with its sign bit inverted. The constant that
  // this leaves, -2^11 for each row, is added in each group.
  localparam logic [SUM_WIDTH-1:0] GROUP_CONSTANT = SUM_WIDTH'(-(32'sd340 <<< 11));

  // BOOTH DIGITS
  // A position outside the mask gets zero digits, so data never loaded since
  // power-up cannot reach the sums.
  logic [3:0] one [WINDOW];
  logic [3:0] two [WINDOW];
  logic [3:0] negative [WINDOW];

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      logic [8:0] digits;

      digits = {coef[i], 1'b0};
      for (int j = 0; j < 4; j++) begin
        one[i][j] = (digits[2*j+1] ^ digits[2*j]) & beat_mask[i];
        two[i][j] = ((digits[2*j+2] & ~digits[2*j+1] & ~digits[2*j])
                  | (~digits[2*j+2] & digits[2*j+1] & digits[2*j])) & beat_mask[i];
        negative[i][j] = digits[2*j+2] & (one[i][j] | two[i][j]);
      end
    end
  end

  // GROUP PRODUCTS
  // Positions 4 g to 4 g + 3 of each component are reduced to one carry-save
  // pair per beat.
  logic [SUM_WIDTH-1:0] group_sum_next [4][GROUPS];
  logic [SUM_WIDTH-1:0] group_carry_next [4][GROUPS];
  logic [SUM_WIDTH-1:0] group_sum [4][GROUPS];
  logic [SUM_WIDTH-1:0] group_carry [4][GROUPS];
  logic                 group_first;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [GROUP_ROWS-1:0][SUM_WIDTH-1:0] rows;
        logic [3:0]                           top;

        for (int p = 0; p < WINDOW / GROUPS; p++) begin
          logic signed [SAMPLE_WIDTH-1:0] sample;
          int                             i;

          i = (WINDOW / GROUPS) * g + p;
          sample = $signed(beat_data[LANE_BITS*i + SAMPLE_WIDTH*c +: SAMPLE_WIDTH]);
          for (int j = 0; j < 4; j++) begin
            logic [11:0]          magnitude;
            logic [11:0]          term;
            logic [SUM_WIDTH-1:0] row;

            magnitude = ({12{one[i][j]}} & 12'(sample)) | ({12{two[i][j]}} & (12'(sample) << 1));
            term = magnitude ^ {12{negative[i][j]}};
            row = SUM_WIDTH'({~term[11], term[10:0]}) << (2*j);
            if (j > 0) begin
              row[2*j-2] = negative[i][j-1];
            end
            rows[4*p+j] = row;
          end
          top[p] = negative[i][3];
        end
        rows[GROUP_ROWS-2] = GROUP_CONSTANT | SUM_WIDTH'({top[0] & top[1], top[0] ^ top[1], 6'd0});
        rows[GROUP_ROWS-1] = SUM_WIDTH'({top[2] & top[3], top[2] ^ top[3], 6'd0});
        {group_sum_next[c][g], group_carry_next[c][g]} = reduce(rows);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 2; k++) begin
        group_sum[i][k] <= group_sum_next[i][k];
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 2; k++) begin
        group_carry[i][k] <= group_carry_next[i][k];
      end
    end
    group_first <= beat_first;
  end

  // ACCUMULATION
  // The sums stay in carry-save form over the block. The rounding offset of
  // the tone is loaded with beat 0.
  logic [SUM_WIDTH-1:0] sum [4];
  logic [SUM_WIDTH-1:0] carry [4];
  logic [SUM_WIDTH-1:0] sum_next [4];
  logic [SUM_WIDTH-1:0] carry_next [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [GROUP_ROWS-1:0][SUM_WIDTH-1:0] rows;

      rows = '0;
      rows[0] = group_first ? SUM_WIDTH'(4) : sum[c];
      rows[1] = group_first ? '0 : carry[c];
      for (int g = 0; g < GROUPS; g++) begin
        rows[2+2*g] = group_sum[c][g];
        rows[3+2*g] = group_carry[c][g];
      end
      {sum_next[c], carry_next[c]} = reduce(rows);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sum[i] <= sum_next[i];
    end
    for (int i = 0; i < 4; i++) begin
      carry[i] <= carry_next[i];
    end
  end

  // TONE REGISTER
  logic signed [TONE_WIDTH-1:0] tone_next [4];
  logic                         tone_clk;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [SUM_WIDTH-1:0] total;

      total = sum[c] + carry[c];
      if (&total[SUM_WIDTH-1:TONE_WIDTH+2] || ~|total[SUM_WIDTH-1:TONE_WIDTH+2]) begin
        tone_next[c] = total[TONE_WIDTH+2:3];
      end else begin
        tone_next[c] = total[SUM_WIDTH-1] ? 16'sh8000 : 16'sh7fff;
      end
    end
  end

  pjc_clock_gate u_tone_gate (
    .clk       (clk),
    .enable    (tone_load),
    .scan_en   (scan_en),
    .gated_clk (tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    for (int i = 0; i < 4; i++) begin
      tone[i] <= tone_next[i];
    end
  end

  // Carry-save reduction of up to GROUP_ROWS rows to two.
  function automatic logic [2*SUM_WIDTH-1:0] reduce(logic [GROUP_ROWS-1:0][SUM_WIDTH-1:0] rows);
    logic [GROUP_ROWS-1:0][SUM_WIDTH-1:0] work;
    int                                   count;
    int                                   next;

    work = rows;
    count = GROUP_ROWS;
    for (int level = 0; level < 8; level++) begin
      next = 0;
      for (int k = 0; k + 2 < GROUP_ROWS; k += 3) begin
        if (k + 2 < count) begin
          logic [SUM_WIDTH-1:0] x;
          logic [SUM_WIDTH-1:0] y;
          logic [SUM_WIDTH-1:0] z;

          x = work[k];
          y = work[k+1];
          z = work[k+2];
          work[next] = x ^ y ^ z;
          work[next+1] = ((x & y) | (x & z) | (y & z)) << 1;
          next += 2;
        end
      end
      for (int k = 0; k < GROUP_ROWS; k++) begin
        if (k >= count - count % 3 && k < count) begin
          work[next] = work[k];
          next += 1;
        end
      end
      count = next;
    end
    return {work[0], work[1]};
  endfunction

endmodule
