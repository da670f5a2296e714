// One correction lane: ramp phase, shared angle path and the X and Y rotators.
module pjc_slice_lane
  import pjc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                           clk,
  input  logic [21:0]                    ramp_base,
  input  logic signed [SLOPE_WIDTH-1:0]  slope,
  input  logic [LANE_BITS-1:0]           sample,
  input  logic                           valid,
  output logic [LANE_BITS-1:0]           result
);

  localparam int RAMP_WIDTH = 22;
  localparam int RAMP_SHIFT = RAMP_WIDTH - PHASE_WIDTH;
  localparam int ANGLE_WIDTH = PHASE_WIDTH + 1;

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

  logic [LANE_BITS-1:0]          sample_q;
  logic [RAMP_WIDTH-1:0]         ramp;
  logic [PHASE_WIDTH-1:0]        phase;
  logic [1:0]                    quadrant;
  logic signed [ANGLE_WIDTH-1:0] angle [CORDIC_STAGES];
  logic [PHASE_WIDTH-1:0]        turn;

  always_ff @(posedge clk) begin
    sample_q <= sample;
  end

  // RAMP PHASE
  // The inverted upper bits are the angle plus an eighth of a turn. Their top two
  // bits are the quarter turn, and the rest less an eighth is the residual.
  assign ramp = ramp_base + RAMP_WIDTH'(slope * LANE);
  assign phase = ~PHASE_WIDTH'(ramp >> RAMP_SHIFT);
  assign quadrant = phase[PHASE_WIDTH-1:PHASE_WIDTH-2];

  always_ff @(posedge clk) begin
    angle[0] <= {~phase[PHASE_WIDTH-3], ~phase[PHASE_WIDTH-3], phase[PHASE_WIDTH-4:0], 2'b00};
  end

  // ANGLE PATH
  for (genvar stage = 0; stage < CORDIC_STAGES; stage++) begin : g_angle
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    assign turn[FIRST] = !angle[stage][ANGLE_WIDTH-1];

    if (SECOND < PHASE_WIDTH) begin : g_second
      logic signed [ANGLE_WIDTH-1:0] angle_mid;

      assign angle_mid = angle[stage] + (turn[FIRST] ? -ANGLE_WIDTH'(ATAN[16*FIRST +: 16]) : ANGLE_WIDTH'(ATAN[16*FIRST +: 16]));
      assign turn[SECOND] = !angle_mid[ANGLE_WIDTH-1];

      if (stage + 1 < CORDIC_STAGES) begin : g_register
        always_ff @(posedge clk) begin
          angle[stage+1] <= angle_mid + (turn[SECOND] ? -ANGLE_WIDTH'(ATAN[16*SECOND +: 16]) : ANGLE_WIDTH'(ATAN[16*SECOND +: 16]));
        end
      end
    end
  end

  // ROTATORS
  pjc_slice_rotator u_rotator_x (
    .clk(clk),
    .quadrant(quadrant),
    .sample(sample_q[2*SAMPLE_WIDTH-1:0]),
    .turn(turn),
    .valid(valid),
    .result(result[2*SAMPLE_WIDTH-1:0])
  );

  pjc_slice_rotator u_rotator_y (
    .clk(clk),
    .quadrant(quadrant),
    .sample(sample_q[4*SAMPLE_WIDTH-1:2*SAMPLE_WIDTH]),
    .turn(turn),
    .valid(valid),
    .result(result[4*SAMPLE_WIDTH-1:2*SAMPLE_WIDTH])
  );

endmodule
