// Estimate and slope output registers with the two-cycle slope product.
module pjc_est_slope
  import pjc_pkg::*;
(
  input  logic                               clk,
  input  logic                               srst_n,
  input  logic                               scan_en,
  input  logic signed [PHASE_LANE_WIDTH-1:0] combined,
  input  logic signed [15:0]                 slope_factor,
  input  logic                               estimate_load,
  input  logic                               product_high,
  input  logic                               slope_load,
  output logic signed [ESTIMATE_WIDTH-1:0]   estimate,
  output logic                               estimate_valid,
  output logic signed [SLOPE_WIDTH-1:0]      slope
);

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
  // Same scheme as the tap multipliers, with the 24-bit estimate as the wide
  // operand. The rounding offset joins the second cycle.
  logic signed [8:0]  digit;
  logic signed [32:0] partial;
  logic signed [32:0] low;
  logic signed [40:0] product;

  assign digit = product_high ? $signed({slope_factor[15], slope_factor[15:8]})
                              : $signed({1'b0, slope_factor[7:0]});
  assign partial = combined * digit;

  always_ff @(posedge clk) begin
    low <= partial;
    product <= 41'(low) + (41'(partial) <<< 8) + 41'sd256;
  end

  // SLOPE REGISTER
  logic signed [31:0]            scaled;
  logic signed [SLOPE_WIDTH-1:0] slope_next;
  logic                          slope_clk;

  assign scaled = 32'(product >>> 9);
  assign slope_next = (&scaled[31:17] || ~|scaled[31:17]) ? scaled[17:0]
                    : (scaled[31] ? 18'sh20000 : 18'sh1ffff);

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

endmodule
