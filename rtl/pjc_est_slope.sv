// Estimate and slope output registers with the carry-save slope product.
module pjc_est_slope
  import pjc_pkg::*;
(
  input  logic                               clk,
  input  logic                               srst_n,
  input  logic                               scan_en,
  input  logic signed [PHASE_LANE_WIDTH-1:0] combined,
  input  logic signed [15:0]                 slope_factor,
  input  logic                               estimate_load,  // also loads the slope product
  input  logic                               slope_load,
  output logic signed [ESTIMATE_WIDTH-1:0]   estimate,
  output logic                               estimate_valid,
  output logic signed [SLOPE_WIDTH-1:0]      slope
);

  localparam int PRODUCT_WIDTH = 40;

  // ESTIMATE
  logic signed [19:0]               coarse;
  logic signed [ESTIMATE_WIDTH-1:0] estimate_next;
  logic                             estimate_clk;

  assign coarse = combined[PHASE_LANE_WIDTH-1:4];
  assign estimate_next = (&coarse[19:15] || ~|coarse[19:15]) ? coarse[15:0]
                       : (coarse[19] ? 16'sh8000 : 16'sh7fff);

  pjc_clock_gate u_estimate_gate (
    .clk       (clk),
    .enable    (estimate_load | ~srst_n),
    .scan_en   (scan_en),
    .gated_clk (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!srst_n) begin
      estimate <= '0;
    end else begin
      estimate <= estimate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= estimate_load;
    end
  end

  // SLOPE PRODUCT
  // Radix-4 Booth rows of the slope factor, each stored with its sign bit
  // inverted. Their constant and the rounding offset 2^8 form the last row,
  // which also takes the negation bit of the top row.
  localparam logic [PRODUCT_WIDTH-1:0] CONSTANT = PRODUCT_WIDTH'(-(64'sd21845 <<< 25) + 64'sd256);

  logic [PRODUCT_WIDTH-1:0] row [9];
  logic [PRODUCT_WIDTH-1:0] product_sum_next;
  logic [PRODUCT_WIDTH-1:0] product_carry_next;
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  logic                     product_clk;

  always_comb begin
    logic [16:0] digits;
    logic [7:0]  negative;

    digits = {slope_factor, 1'b0};
    for (int j = 0; j < 8; j++) begin
      logic        one;
      logic        two;
      logic [25:0] magnitude;
      logic [25:0] term;

      one = digits[2*j+1] ^ digits[2*j];
      two = (digits[2*j+2] & ~digits[2*j+1] & ~digits[2*j]) | (~digits[2*j+2] & digits[2*j+1] & digits[2*j]);
      negative[j] = digits[2*j+2] & (one | two);
      magnitude = ({26{one}} & 26'(combined)) | ({26{two}} & (26'(combined) << 1));
      term = magnitude ^ {26{negative[j]}};
      row[j] = PRODUCT_WIDTH'({~term[25], term[24:0]}) << (2*j);
      if (j > 0) begin
        row[j][2*j-2] = negative[j-1];
      end
    end
    row[8] = CONSTANT | (PRODUCT_WIDTH'(negative[7]) << 14);
  end

  always_comb begin
    logic [PRODUCT_WIDTH-1:0] level1 [6];
    logic [PRODUCT_WIDTH-1:0] level2 [4];
    logic [PRODUCT_WIDTH-1:0] level3 [3];

    {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
    {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
    {level1[4], level1[5]} = compress(row[6], row[7], row[8]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {product_sum_next, product_carry_next} = compress(level3[0], level3[1], level3[2]);
  end

  pjc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (estimate_load),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  // SLOPE REGISTER
  // verilator lint_off UNUSEDSIGNAL
  logic [PRODUCT_WIDTH-1:0]      total;          // bits 8:0 only carry
  // verilator lint_on UNUSEDSIGNAL
  logic [30:0]                   scaled;
  logic signed [SLOPE_WIDTH-1:0] slope_next;
  logic                          slope_clk;

  assign total = product_sum + product_carry;
  assign scaled = total[PRODUCT_WIDTH-1:9];
  assign slope_next = (&scaled[30:17] || ~|scaled[30:17]) ? scaled[17:0]
                    : (scaled[30] ? 18'sh20000 : 18'sh1ffff);

  pjc_clock_gate u_slope_gate (
    .clk       (clk),
    .enable    (slope_load | ~srst_n),
    .scan_en   (scan_en),
    .gated_clk (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    if (!srst_n) begin
      slope <= '0;
    end else begin
      slope <= slope_next;
    end
  end

  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(
    logic [PRODUCT_WIDTH-1:0] x, logic [PRODUCT_WIDTH-1:0] y, logic [PRODUCT_WIDTH-1:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

endmodule
