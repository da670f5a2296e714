// Correction slice: delay line and four lanes of phase-ramp rotation.
module pjc_slice
  import pjc_pkg::*;
(
  input  logic                    clk,
  input  logic                    srst_n,
  input  logic [1:0]              slice_id,
  input  logic                    in_valid,
  input  logic                    in_sob,
  input  logic [SLICE_BITS-1:0]   in_data,
  input  logic [SLOPE_WIDTH-1:0]  slope,
  output logic                    out_valid,
  output logic                    out_sob,
  output logic [SLICE_BITS-1:0]   out_data,
  // Scan chains are stitched in the layout, so the RTL leaves these open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int RAMP_WIDTH = 22;
  localparam int PIPE_STAGES = CORDIC_STAGES + 3;

  logic                          srst_n_q;
  logic [1:0]                    slice_id_q;
  logic                          input_valid;
  logic                          input_sob;
  logic [SLICE_BITS-1:0]         input_data;
  logic                          read_valid;
  logic                          read_sob;
  logic [SLICE_BITS-1:0]         read_data;
  logic signed [SLOPE_WIDTH-1:0] slope_q;        // port sampled with the read register
  logic signed [SLOPE_WIDTH-1:0] slope_hold;
  logic signed [SLOPE_WIDTH-1:0] slope_now;
  logic [3:0]                    beat_last;
  logic [3:0]                    beat_index;
  logic [RAMP_WIDTH-1:0]         ramp_next;      // slope times 4 {index, slice_id} of the next beat
  logic [RAMP_WIDTH-1:0]         ramp_step;
  logic [PIPE_STAGES-1:0]        valid_pipe;
  logic [PIPE_STAGES-1:0]        sob_pipe;
  logic                          result_valid;

  assign scan_out = '0;

  // RESET AND LANE OFFSET
  always_ff @(posedge clk) begin
    srst_n_q <= srst_n;
    slice_id_q <= slice_id;
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!srst_n_q) begin
      input_valid <= 1'b0;
      input_sob <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_sob <= in_sob;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
  end

  // DELAY LINE
  pjc_slice_delay_line u_delay_line (
    .clk(clk),
    .srst_n(srst_n_q),
    .write_valid(input_valid),
    .write_sob(input_sob),
    .write_data(input_data),
    .read_valid(read_valid),
    .read_sob(read_sob),
    .read_data(read_data)
  );

  // SLOPE AND BEAT INDEX
  always_ff @(posedge clk) begin
    slope_q <= slope;
  end

  assign slope_now = read_valid && read_sob ? slope_q : slope_hold;
  assign beat_index = read_sob ? 4'd0 : beat_last + 4'd1;

  always_ff @(posedge clk) begin
    if (!srst_n_q) begin
      slope_hold <= '0;
      beat_last <= '0;
    end else begin
      slope_hold <= slope_now;
      if (read_valid) begin
        beat_last <= beat_index;
      end
    end
  end

  // RAMP OF THE NEXT BEAT
  // Beat c of lane j is bin 16 c + 4 s + j, and {c, s} read as a signed number
  // is k / 4 with beats 8 to 15 already negative. The product for the next beat
  // is kept as a running sum, so the lanes only add j times the slope. It steps
  // by 16 slopes per beat, less 256 from beat 7 to beat 8 where the index turns
  // negative. Like the held slope it is reset, so beats without a block since
  // reset see a slope of 0.
  assign ramp_step = (RAMP_WIDTH'(slope_hold) <<< 4) - (beat_last == 4'd6 ? RAMP_WIDTH'(slope_hold) <<< 8 : '0);

  always_ff @(posedge clk) begin
    if (!srst_n_q) begin
      ramp_next <= '0;
    end else if (read_sob) begin
      ramp_next <= RAMP_WIDTH'(slope_q) * RAMP_WIDTH'({2'b01, slice_id_q, 2'b00});
    end else if (read_valid) begin
      ramp_next <= ramp_next + ramp_step;
    end
  end

  // VALID AND SOB PIPELINE
  always_ff @(posedge clk) begin
    if (!srst_n_q) begin
      valid_pipe <= '0;
      sob_pipe <= '0;
      out_valid <= 1'b0;
      out_sob <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[PIPE_STAGES-2:0], read_valid};
      sob_pipe <= {sob_pipe[PIPE_STAGES-2:0], read_sob};
      out_valid <= valid_pipe[PIPE_STAGES-1];
      out_sob <= sob_pipe[PIPE_STAGES-1];
    end
  end

  assign result_valid = valid_pipe[PIPE_STAGES-1] && srst_n_q;

  // LANES
  for (genvar lane = 0; lane < SLICE_LANES; lane++) begin : g_lane
    pjc_slice_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .slice_id(slice_id_q),
      .start(read_sob),
      .slope_start(slope_q),
      .slope(slope_hold),
      .ramp_next(ramp_next),
      .sample(read_data[LANE_BITS*lane +: LANE_BITS]),
      .valid(result_valid),
      .result(out_data[LANE_BITS*lane +: LANE_BITS])
    );
  end

endmodule
