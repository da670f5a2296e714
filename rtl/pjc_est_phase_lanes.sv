// Phase lanes of x' and y': unwrap, lane comparison, loop filters and combined estimate.
module pjc_est_phase_lanes
  import pjc_pkg::*;
(
  input  logic                               clk,
  input  logic                               srst_n,
  input  logic                               scan_en,
  input  logic signed [TONE_WIDTH-1:0]       mixed [4],     // x' re, x' im, y' re, y' im
  input  logic [31:0]                        power [2],     // |x'|^2, |y'|^2
  input  logic [4:0]                         cordic_step,
  input  logic                               unwrap_load,
  input  logic                               compare_load,
  input  logic                               filter_load,
  input  logic                               lane_commit,
  input  logic                               combine_load,
  input  logic [3:0]                         kp_shift,
  input  logic [3:0]                         ki_shift,
  output logic signed [PHASE_LANE_WIDTH-1:0] combined
);

  localparam int W = PHASE_LANE_WIDTH;

  // LANE STATE
  logic signed [W-1:0] lane_u [2];
  logic signed [W-1:0] lane_e [2];
  logic signed [W-1:0] lane_i [2];

  // RAW PHASE
  logic signed [15:0] phase [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    pjc_est_phase_cordic u_cordic (
      .clk     (clk),
      .scan_en (scan_en),
      .step    (cordic_step),
      .re      (mixed[2*l]),
      .im      (mixed[2*l+1]),
      .phase   (phase[l])
    );
  end

  // UNWRAP
  logic signed [15:0]  turn_step [2];
  logic signed [W-1:0] unwrap_next [2];
  logic signed [W-1:0] unwrapped [2];
  logic                unwrap_clk;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      turn_step[l] = phase[l] - lane_u[l][15:0];
      unwrap_next[l] = lane_u[l] + W'(turn_step[l]);
    end
  end

  pjc_clock_gate u_unwrap_gate (
    .clk       (clk),
    .enable    (unwrap_load),
    .scan_en   (scan_en),
    .gated_clk (unwrap_clk)
  );

  always_ff @(posedge unwrap_clk) begin
    for (int l = 0; l < 2; l++) begin
      unwrapped[l] <= unwrap_next[l];
    end
  end

  // LANE COMPARISON AND ERROR
  // Taking whole turns out of U and E together leaves U - E as it was, so
  // the loop error is formed in parallel with the comparison.
  logic signed [W:0]   distance;
  logic signed [W-1:0] error_next [2];
  logic signed [W-1:0] error [2];
  logic signed [7:0]   turns;
  logic                apart;
  logic                x_weaker;
  logic                compare_clk;

  always_comb begin
    distance = (W+1)'(unwrapped[0]) - (W+1)'(unwrapped[1]);
    for (int l = 0; l < 2; l++) begin
      error_next[l] = unwrapped[l] - lane_e[l];
    end
  end

  pjc_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (compare_load),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int l = 0; l < 2; l++) begin
      error[l] <= error_next[l];
    end
    turns <= 8'((distance + (W+1)'(32768)) >>> 16);
    apart <= (distance > (W+1)'(32768)) || (distance < -(W+1)'(32768));
    x_weaker <= power[0] < power[1];
  end

  // LOOP FILTER
  logic signed [W-1:0] turn_offset;
  logic signed [W-1:0] integral_next [2];
  logic signed [W-1:0] integral [2];
  logic signed [W-1:0] proportional [2];
  logic signed [W-1:0] adjusted_u [2];
  logic signed [W-1:0] adjusted_e [2];
  logic                filter_clk;

  assign turn_offset = {turns, 16'd0};

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      integral_next[l] = lane_i[l] + (error[l] >>> ki_shift);
    end
  end

  pjc_clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (filter_load),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    for (int l = 0; l < 2; l++) begin
      integral[l] <= integral_next[l];
    end
    for (int l = 0; l < 2; l++) begin
      proportional[l] <= error[l] >>> kp_shift;
    end
    adjusted_u[0] <= (apart && x_weaker) ? unwrapped[0] - turn_offset : unwrapped[0];
    adjusted_e[0] <= (apart && x_weaker) ? lane_e[0] - turn_offset : lane_e[0];
    adjusted_u[1] <= (apart && !x_weaker) ? unwrapped[1] + turn_offset : unwrapped[1];
    adjusted_e[1] <= (apart && !x_weaker) ? lane_e[1] + turn_offset : lane_e[1];
  end

  // LANE COMMIT
  logic lane_clk;

  pjc_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_commit | ~srst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!srst_n) begin
      for (int l = 0; l < 2; l++) begin
        lane_u[l] <= '0;
        lane_e[l] <= '0;
        lane_i[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        lane_u[l] <= adjusted_u[l];
        lane_e[l] <= adjusted_e[l] + proportional[l] + integral[l];
        lane_i[l] <= integral[l];
      end
    end
  end

  // COMBINED ESTIMATE
  logic signed [W:0] lane_sum;
  logic              combine_clk;

  assign lane_sum = (W+1)'(lane_e[0]) + (W+1)'(lane_e[1]);

  pjc_clock_gate u_combine_gate (
    .clk       (clk),
    .enable    (combine_load),
    .scan_en   (scan_en),
    .gated_clk (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    combined <= W'(lane_sum >>> 1);
  end

endmodule
