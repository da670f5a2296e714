// Two-cycle 16x16 signed multiplier that runs one 16x9 array twice.
module pjc_est_multiplier
  import pjc_pkg::*;
(
  input  logic                           clk,
  input  logic                           high,     // second cycle
  input  logic signed [TONE_WIDTH-1:0]   a,
  input  logic signed [TONE_WIDTH-1:0]   b,
  output logic signed [2*TONE_WIDTH-1:0] product
);

  // Operands must hold for both cycles. The low half of b goes in first as an
  // unsigned digit, the high half second as a signed one.
  logic signed [8:0]  digit;
  logic signed [24:0] partial;
  logic signed [24:0] low;

  assign digit = high ? $signed({b[15], b[15:8]}) : $signed({1'b0, b[7:0]});
  assign partial = a * digit;

  always_ff @(posedge clk) begin
    low <= partial;
    product <= 32'(low) + (32'(partial) <<< 8);
  end

endmodule
