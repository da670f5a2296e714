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
  logic signed [SLOPE_WIDTH-1:0] slope_four;     // port if slice_id bit 0 is set, weight 4
  logic signed [SLOPE_WIDTH-1:0] slope_eight;    // port if slice_id bit 1 is set, weight 8
  logic signed [SLOPE_WIDTH-1:0] slope_hold;
  logic signed [SLOPE_WIDTH-1:0] slope_now;
  logic signed [SLOPE_WIDTH+1:0] slope_three;    // three held slopes, the offset of lane 3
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
  // The port is also sampled gated by each bit of slice_id, so that the ramp
  // products take 4 s times the slope without gates of their own. One AND on
  // the input path fits its budget. Note that read_sob is only set together
  // with read_valid.
  always_ff @(posedge clk) begin
    slope_q <= slope;
    slope_four <= slice_id_q[0] ? slope : '0;
    slope_eight <= slice_id_q[1] ? slope : '0;
  end

  assign slope_now = read_valid && read_sob ? slope_q : slope_hold;
  assign beat_index = read_sob ? 4'd0 : beat_last + 4'd1;

  always_ff @(posedge clk) begin
    if (!srst_n_q) begin
      slope_hold <= '0;
      slope_three <= '0;
      beat_last <= '0;
    end else begin
      slope_hold <= slope_now;
      if (read_sob) begin
        slope_three <= (SLOPE_WIDTH+2)'(slope_q) * 3;
      end
      if (read_valid) begin
        beat_last <= beat_index;
      end
    end
  end

  // RAMP OF THE NEXT BEAT
  // Bin k of lane j is 16 c + 4 s + j, and {c, s} read as a signed number is
  // k / 4 with beats 8 to 15 already negative. The product of the slope and
  // 4 {c, s} for the next beat is kept as a running sum, so a lane only adds
  // its offset. It steps by 16 slopes a beat, less 256 from beat 7 to beat 8
  // where the index turns negative. Like the held slope it is reset to 0.
  assign ramp_step = (RAMP_WIDTH'(slope_hold) <<< 4) - (beat_last == 4'd6 ? RAMP_WIDTH'(slope_hold) <<< 8 : '0);

  always_ff @(posedge clk) begin
    if (!srst_n_q) begin
      ramp_next <= '0;
    end else if (read_sob) begin
      ramp_next <= (RAMP_WIDTH'(slope_q) <<< 4) + (RAMP_WIDTH'(slope_eight) <<< 3) + (RAMP_WIDTH'(slope_four) <<< 2);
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
  // Lane 3 takes three slopes from a register, so that its ramp has one adder
  // like the others.
  for (genvar lane = 0; lane < SLICE_LANES; lane++) begin : g_lane
    localparam logic [SLOPE_WIDTH+1:0] MULTIPLE = (SLOPE_WIDTH+2)'(lane);

    logic signed [SLOPE_WIDTH+1:0] slope_offset;

    if (lane == 3) begin : g_three
      assign slope_offset = slope_three;
    end else begin : g_multiple
      assign slope_offset = (SLOPE_WIDTH+2)'(slope_hold) * MULTIPLE;
    end

    pjc_slice_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .start(read_sob),
      .slope_start(slope_q),
      .slope_four(slope_four),
      .slope_eight(slope_eight),
      .slope_offset(slope_offset),
      .ramp_next(ramp_next),
      .sample(read_data[LANE_BITS*lane +: LANE_BITS]),
      .valid(result_valid),
      .result(out_data[LANE_BITS*lane +: LANE_BITS])
    );
  end

endmodule
