// Phase lanes of x' and y': unwrap, lane comparison, loop filters and combined estimate.
module pjc_est_phase_lanes
  import pjc_pkg::*;
(
  input  logic                               clk,
  input  logic                               srst_n,
  input  logic                               scan_en,
  input  logic signed [16:0]                 turned_re [2],  // tones after the half-turn step
  input  logic signed [16:0]                 turned_im [2],
  input  logic [1:0]                         half_turn,
  input  logic                               x_weaker,
  input  logic                               cordic_start,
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
      .clk       (clk),
      .srst_n    (srst_n),
      .scan_en   (scan_en),
      .start     (cordic_start),
      .start_re  (turned_re[l]),
      .start_im  (turned_im[l]),
      .half_turn (half_turn[l]),
      .phase     (phase[l])
    );
  end

  // UNWRAP
  // The low half of the unwrapped phase is the raw phase itself, and the
  // high half moves by at most one turn.
  logic signed [W-1:0] unwrap_next [2];
  logic signed [W-1:0] unwrapped [2];
  logic                unwrap_clk;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      // verilator lint_off UNUSEDSIGNAL
      logic [16:0] difference;     // only the two top bits decide the turn
      // verilator lint_on UNUSEDSIGNAL
      logic [7:0]  turn;

      difference = {1'b0, phase[l]} - {1'b0, lane_u[l][15:0]};
      turn = lane_u[l][W-1:16];
      if (difference[16:15] == 2'b01) begin
        turn = turn - 8'd1;
      end else if (difference[16:15] == 2'b10) begin
        turn = turn + 8'd1;
      end
      unwrap_next[l] = {turn, phase[l]};
    end
  end

  pjc_clock_gate u_unwrap_gate (
    .clk       (clk),
    .enable    (unwrap_load),
    .scan_en   (scan_en),
    .gated_clk (unwrap_clk)
  );

  always_ff @(posedge unwrap_clk) begin
    for (int i = 0; i < 2; i++) begin
      unwrapped[i] <= unwrap_next[i];
    end
  end

  // LANE COMPARISON AND ERROR
  // Taking whole turns out of U and E together leaves U - E as it was, so
  // the loop error is formed in parallel with the comparison. It is shifted
  // for both gains before the register, which keeps the shifters out of the
  // filter adders.
  logic signed [W:0]   distance;
  logic signed [W-1:0] error [2];
  logic signed [W-1:0] error_ki [2];
  logic signed [W-1:0] error_kp [2];
  logic [7:0]          turns;
  logic                apart;
  logic                compare_clk;

  assign distance = (W+1)'(unwrapped[0]) - (W+1)'(unwrapped[1]) + (W+1)'(32768);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      error[l] = unwrapped[l] - lane_e[l];
    end
  end

  pjc_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (compare_load),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  // distance holds D + 2^15, and the lanes are apart when that lies outside 0 to 2^16.
  always_ff @(posedge compare_clk) begin
    for (int l = 0; l < 2; l++) begin
      error_ki[l] <= error[l] >>> ki_shift;
      error_kp[l] <= error[l] >>> kp_shift;
    end
    turns <= distance[23:16];
    apart <= distance[W] || (|distance[W-1:17]) || (distance[16] && |distance[15:0]);
  end

  // LOOP FILTER
  // The turn offset of the weaker lane is added to U and E at the commit.
  logic signed [W-1:0] integral [2];
  logic signed [W-1:0] partial [2];
  logic [7:0]          offset [2];
  logic                filter_clk;

  pjc_clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (filter_load),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    for (int l = 0; l < 2; l++) begin
      integral[l] <= lane_i[l] + error_ki[l];
      partial[l] <= lane_e[l] + error_kp[l];
    end
    offset[0] <= (apart && x_weaker) ? -turns : 8'd0;
    offset[1] <= (apart && !x_weaker) ? turns : 8'd0;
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
        lane_u[l] <= {unwrapped[l][W-1:16] + offset[l], unwrapped[l][15:0]};
        lane_e[l] <= partial[l] + integral[l] + {offset[l], 16'd0};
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
