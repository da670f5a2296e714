// Output register of the top at the east pins.
module pjc_top_output_stage
  import pjc_pkg::*;
(
  input  logic                       clk,
  input  logic                       srst_n,
  input  logic [3:0]                 slice_valid,
  input  logic                       slice_sob,
  input  logic [LANES*LANE_BITS-1:0] slice_data,
  output logic                       out_valid,
  output logic                       out_sob,
  output logic [LANES*LANE_BITS-1:0] out_data
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_valid <= 1'b0;
      out_sob <= 1'b0;
    end else begin
      out_valid <= slice_valid[0];
      out_sob <= slice_sob;
    end
  end

  // DATA
  // The data input is gated with valid and the reset. The slices reset one
  // edge after the top and still drive their old words at its first reset edge.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      out_data[SLICE_BITS*s +: SLICE_BITS] <= (srst_n & slice_valid[s]) ? slice_data[SLICE_BITS*s +: SLICE_BITS]
                                                                       : '0;
    end
  end

endmodule
