// One correction lane: ramp phase, shared angle path and the X and Y rotators.
module pjc_slice_lane
  import pjc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                           clk,
  input  logic                           start,        // beat 0 of a block
  input  logic signed [SLOPE_WIDTH-1:0]  slope_start,  // slope port at the block start
  input  logic signed [SLOPE_WIDTH-1:0]  slope_four,   // the same where slice_id bit 0 is set
  input  logic signed [SLOPE_WIDTH-1:0]  slope_eight,  // the same where slice_id bit 1 is set
  input  logic signed [SLOPE_WIDTH+1:0]  slope_offset, // LANE times the held slope
  input  logic [21:0]                    ramp_next,    // slope times 4 {index, slice_id} of the next beat
  input  logic [LANE_BITS-1:0]           sample,
  input  logic                           valid,
  output logic [LANE_BITS-1:0]           result
);

  localparam int RAMP_WIDTH = 22;
  localparam int RAMP_SHIFT = RAMP_WIDTH - PHASE_WIDTH;
  localparam logic [PHASE_WIDTH-1:0] EIGHTH = PHASE_WIDTH'(1 << (PHASE_WIDTH - 3));

  // ROTATION ANGLES PER PHASE WIDTH
  localparam logic [14*16-1:0] ATAN_10 = {16'd0, 16'd0, 16'd0, 16'd0, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd160, 16'd302, 16'd512};
  localparam logic [14*16-1:0] ATAN_11 = {16'd0, 16'd0, 16'd0, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd162, 16'd319, 16'd605, 16'd1024};
  localparam logic [14*16-1:0] ATAN_12 = {16'd0, 16'd0, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163, 16'd324, 16'd639, 16'd1209, 16'd2048};
  localparam logic [14*16-1:0] ATAN_13 = {16'd0, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163, 16'd326, 16'd649, 16'd1278, 16'd2418, 16'd4096};
  localparam logic [14*16-1:0] ATAN_14 = {16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192};
  localparam logic [14*16-1:0] ATAN =  PHASE_WIDTH == 10 ? ATAN_10
                                      : PHASE_WIDTH == 11 ? ATAN_11
                                      : PHASE_WIDTH == 12 ? ATAN_12
                                      : PHASE_WIDTH == 13 ? ATAN_13
                                      : ATAN_14;

  logic [LANE_BITS-1:0]   sample_q;
  logic [RAMP_WIDTH-1:0]  ramp;
  logic [PHASE_WIDTH:0]   ramp_q;      // with the bit below the phase, for rounding
  logic [PHASE_WIDTH-1:0] phase;
  logic [1:0]             quadrant;
  logic [PHASE_WIDTH-1:0] direction;   // one edge ahead of the rotator stage that uses it

  // RAMP PRODUCTS
  // Beat 0 of a block takes its product from the sampled slope, and every
  // later beat adds the lane offset to the running sum.
  assign ramp = start ? (RAMP_WIDTH'(slope_eight) <<< 3) + (RAMP_WIDTH'(slope_four) <<< 2) + RAMP_WIDTH'(slope_start) * RAMP_WIDTH'(LANE)
                      : ramp_next + RAMP_WIDTH'(slope_offset);

  always_ff @(posedge clk) begin
    sample_q <= sample;
    ramp_q <= (PHASE_WIDTH+1)'(ramp >> (RAMP_SHIFT - 1));
  end

  // ROUNDING AND QUARTER TURN
  // The phase is the angle plus an eighth of a turn, 2^(W-3) - r, where the
  // rounded ramp r is ramp_q / 2 plus its low bit.
  assign phase = ~ramp_q[PHASE_WIDTH:1] + EIGHTH + PHASE_WIDTH'(!ramp_q[0]);
  assign quadrant = phase[PHASE_WIDTH-1:PHASE_WIDTH-2];

  // ANGLE PATH
  // The angle runs one edge ahead of the rotators, so every rotator stage takes
  // its two directions from flops. Each block works at the width the range of
  // the angle needs, two bits less per stage.

  // FIRST TWO DIRECTIONS
  // The residual is below an eighth of a turn and the first step is exactly an
  // eighth, so the second direction is the inverse of the first, and the angle
  // after two steps is the residual with its top bit inverted.
  assign direction[0] = phase[PHASE_WIDTH-3];
  assign direction[1] = !phase[PHASE_WIDTH-3];

  for (genvar stage = 1; stage < CORDIC_STAGES; stage++) begin : g_angle
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;
    localparam int WIDTH = PHASE_WIDTH + 3 - 2 * stage;
    localparam logic signed [WIDTH-2:0] STEP_MID = (WIDTH-1)'(ATAN[16*(FIRST-1) +: 16]);

    logic signed [WIDTH-1:0] angle;       // after step FIRST - 1
    logic signed [WIDTH-2:0] angle_mid;   // after step FIRST

    if (stage == 1) begin : g_residual
      always_ff @(posedge clk) begin
        angle <= {phase[PHASE_WIDTH-3], phase[PHASE_WIDTH-3:0], 2'b00};
      end
    end else begin : g_previous
      always_ff @(posedge clk) begin
        angle <= g_angle[stage-1].g_second.g_next.angle_out;
      end
    end

    assign angle_mid = (WIDTH-1)'(angle) + (angle[WIDTH-1] ? STEP_MID : -STEP_MID);
    assign direction[FIRST] = !angle_mid[WIDTH-2];

    if (SECOND < PHASE_WIDTH) begin : g_second
      if (stage + 1 < CORDIC_STAGES) begin : g_next
        localparam logic signed [WIDTH-3:0] STEP_OUT = (WIDTH-2)'(ATAN[16*FIRST +: 16]);

        logic signed [WIDTH-3:0] angle_out;

        assign angle_out = (WIDTH-2)'(angle_mid) + (direction[FIRST] ? -STEP_OUT : STEP_OUT);
        assign direction[SECOND] = !angle_out[WIDTH-3];
      end else begin : g_last
        // last sign as a compare
        localparam logic signed [WIDTH-2:0] STEP_OUT = (WIDTH-1)'(ATAN[16*FIRST +: 16]);

        assign direction[SECOND] = angle_mid >= (direction[FIRST] ? STEP_OUT : -STEP_OUT);
      end
    end
  end

  // ROTATORS
  pjc_slice_rotator u_rotator_x (
    .clk(clk),
    .quadrant(quadrant),
    .sample(sample_q[2*SAMPLE_WIDTH-1:0]),
    .direction(direction),
    .valid(valid),
    .result(result[2*SAMPLE_WIDTH-1:0])
  );

  pjc_slice_rotator u_rotator_y (
    .clk(clk),
    .quadrant(quadrant),
    .sample(sample_q[4*SAMPLE_WIDTH-1:2*SAMPLE_WIDTH]),
    .direction(direction),
    .valid(valid),
    .result(result[4*SAMPLE_WIDTH-1:2*SAMPLE_WIDTH])
  );

endmodule
