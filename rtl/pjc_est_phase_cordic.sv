// Vectoring CORDIC for the raw phase of one demixed tone, three iterations per cycle.
module pjc_est_phase_cordic
  import pjc_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic [4:0]                   step,      // one-hot, cycle of iterations 3k to 3k+2
  input  logic signed [TONE_WIDTH-1:0] re,
  input  logic signed [TONE_WIDTH-1:0] im,
  output logic signed [15:0]           phase
);

  localparam int VECTOR_WIDTH = 20;
  localparam int ANGLE_WIDTH = 18;

  // Angles round(2^16 atan(2^-i) / 2 pi) for i = 0 to 14, i = 0 at the right.
  localparam logic [15*16-1:0] ANGLE = {
    16'd1, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  logic signed [VECTOR_WIDTH-1:0] u;
  logic signed [VECTOR_WIDTH-1:0] v;
  logic signed [ANGLE_WIDTH-1:0]  z;

  // START VECTOR
  logic                           flip;
  logic signed [VECTOR_WIDTH-1:0] start_u;
  logic signed [VECTOR_WIDTH-1:0] start_v;

  assign flip = re[TONE_WIDTH-1];
  assign start_u = flip ? -(VECTOR_WIDTH'(re) <<< 2) : (VECTOR_WIDTH'(re) <<< 2);
  assign start_v = flip ? -(VECTOR_WIDTH'(im) <<< 2) : (VECTOR_WIDTH'(im) <<< 2);

  // ITERATIONS
  // The shift of stage s in step k is 3 k + s. On the first step the start
  // vector replaces the state, and its shift is zero.
  logic signed [VECTOR_WIDTH-1:0] stage_u [4];
  logic signed [VECTOR_WIDTH-1:0] stage_v [4];
  logic signed [ANGLE_WIDTH-1:0]  stage_z [4];
  logic signed [VECTOR_WIDTH-1:0] shift_u [3];
  logic signed [VECTOR_WIDTH-1:0] shift_v [3];
  logic signed [ANGLE_WIDTH-1:0]  angle [3];

  always_comb begin
    stage_u[0] = step[0] ? start_u : u;
    stage_v[0] = step[0] ? start_v : v;
    stage_z[0] = step[0] ? (flip ? ANGLE_WIDTH'(32768) : ANGLE_WIDTH'(0)) : z;
    for (int s = 0; s < 3; s++) begin
      shift_u[s] = '0;
      shift_v[s] = '0;
      angle[s] = '0;
      for (int k = 0; k < 5; k++) begin
        if (step[k]) begin
          shift_u[s] = stage_u[s] >>> (3*k + s);
          shift_v[s] = stage_v[s] >>> (3*k + s);
          angle[s] = ANGLE_WIDTH'(ANGLE[16*(3*k + s) +: 16]);
        end
      end
      if (!stage_v[s][VECTOR_WIDTH-1]) begin
        stage_u[s+1] = stage_u[s] + shift_v[s];
        stage_v[s+1] = stage_v[s] - shift_u[s];
        stage_z[s+1] = stage_z[s] + angle[s];
      end else begin
        stage_u[s+1] = stage_u[s] - shift_v[s];
        stage_v[s+1] = stage_v[s] + shift_u[s];
        stage_z[s+1] = stage_z[s] - angle[s];
      end
    end
  end

  // STATE
  logic state_clk;

  pjc_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (|step),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    u <= stage_u[3];
    v <= stage_v[3];
    z <= stage_z[3];
  end

  assign phase = z[15:0];

endmodule
