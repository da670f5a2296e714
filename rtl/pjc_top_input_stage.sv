// Input register of the top, dropping beats until the first block start after reset.
module pjc_top_input_stage
  import pjc_pkg::*;
(
  input  logic                       clk,
  input  logic                       srst_n,
  input  logic                       in_valid,
  input  logic                       in_sob,
  input  logic [LANES*LANE_BITS-1:0] in_data,
  output logic                       beat_valid,
  output logic                       beat_sob,
  output logic [LANES*LANE_BITS-1:0] beat_data
);

  logic started;  // a block start was seen since reset

  // CONTROL
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      started <= 1'b0;
      beat_valid <= 1'b0;
      beat_sob <= 1'b0;
    end else begin
      started <= started | (in_valid & in_sob);
      beat_valid <= in_valid & (started | in_sob);
      beat_sob <= in_valid & in_sob;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

endmodule
