// Slope register in the channel beside one slice.
module pjc_top_slope_channel
  import pjc_pkg::*;
(
  input  logic                   clk,
  input  logic [SLOPE_WIDTH-1:0] slope_in,
  output logic [SLOPE_WIDTH-1:0] slope_out
);

  // The four channel registers share their input, and synthesis merges
  // identical flops, so the register is kept to leave one beside each slice.
  (* keep *)
  always_ff @(posedge clk) begin
    slope_out <= slope_in;
  end

endmodule
