// Estimator partition: pilot tones, demixer, phase lanes and slope.
module pjc_estimator
  import pjc_pkg::*;
(
  input  logic         clk,
  input  logic         srst_n,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [15:0]  reg_rdata,
  input  logic         pw_valid,
  input  logic         pw_sob,
  input  logic         pw_commit,
  input  logic [7:0]   pw_mask,
  input  logic [319:0] pw_data,
  input  logic         step,
  output logic [17:0]  slope,
  output logic [15:0]  estimate,
  output logic         estimate_valid,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,         // chains are stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  assign scan_out = '0;

  // RESET
  logic srst_n_q;

  always_ff @(posedge clk) begin
    srst_n_q <= srst_n;
  end

  // INPUT REGISTERS
  // The step strobe takes one more register so that it lines up with the
  // beat that was at the top's pins in the same cycle. Every input reaches a
  // plain flop through at most one gate, as the port budget allows. The beat
  // data is taken every cycle: the window reads a position only under its
  // mask bit, which is zero for a position not loaded with this beat, so a
  // clock gate on these registers would save power but leave the input a
  // clock-gate check against a gate clocked well ahead of the registers.
  logic                        beat_valid;
  logic                        beat_sob;
  logic [WINDOW-1:0]           beat_mask;
  logic [WINDOW*LANE_BITS-1:0] beat_data;
  logic                        step_q;
  logic                        step_aligned;

  always_ff @(posedge clk) begin
    if (!srst_n_q) begin
      beat_valid <= 1'b0;
      beat_sob <= 1'b0;
      beat_mask <= '0;
      step_q <= 1'b0;
      step_aligned <= 1'b0;
    end else begin
      beat_valid <= pw_valid;
      beat_sob <= pw_sob;
      beat_mask <= pw_valid ? pw_mask : '0;
      step_q <= step;
      step_aligned <= step_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pw_data;
  end

  // BLOCKS
  logic         block_done;
  logic [39:20] stage;          // bit e is high in cycle e of a complete block
  logic         block_step_own;
  logic         block_step_prev;
  logic [15:0]  step_count;
  logic [15:0]  cut_count;
  logic [15:0]  block_count;

  pjc_est_blocks u_blocks (
    .clk             (clk),
    .srst_n          (srst_n_q),
    .beat_valid      (beat_valid),
    .beat_sob        (beat_sob),
    .step            (step_aligned),
    .flag_load       (stage[34]),
    .block_commit    (stage[35]),
    .block_done      (block_done),
    .block_step_own  (block_step_own),
    .block_step_prev (block_step_prev),
    .step_count      (step_count),
    .cut_count       (cut_count),
    .block_count     (block_count)
  );

  // SCHEDULE
  always_ff @(posedge clk) begin
    if (!srst_n_q) begin
      stage <= '0;
    end else begin
      stage <= {stage[38:20], block_done};
    end
  end

  // COMMIT ENABLES
  // The B-step gates these two enables with the step flags of the block, so
  // each commit must stay behind a single enable.
  logic lane_commit;
  logic tap_commit;

  assign lane_commit = stage[36];
  assign tap_commit = stage[35];

  // REGISTERS
  logic signed [COEF_WIDTH-1:0]     coef [WINDOW];
  logic [3:0]                       mu_shift;
  logic [3:0]                       kp_shift;
  logic [3:0]                       ki_shift;
  logic signed [15:0]               slope_factor;
  logic                             tap_saturated;
  logic signed [TAP_WIDTH-1:0]      tap [8];
  logic signed [TONE_WIDTH-1:0]     mixed [4];

  pjc_est_registers u_registers (
    .clk             (clk),
    .srst_n          (srst_n_q),
    .scan_en         (scan_en),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rvalid      (reg_rvalid),
    .reg_rdata       (reg_rdata),
    .takeover        (pw_valid & pw_sob & pw_commit),
    .block_done      (block_done),
    .factor_load     (stage[35]),
    .block_commit    (tap_commit),
    .tap_saturated   (tap_saturated),
    .block_step_own  (block_step_own),
    .block_step_prev (block_step_prev),
    .step_count      (step_count),
    .cut_count       (cut_count),
    .block_count     (block_count),
    .estimate        (estimate),
    .slope_word      (slope[SLOPE_WIDTH-1:2]),
    .tap             (tap),
    .history_write   (stage[26]),
    .mixed           (mixed),
    .coef            (coef),
    .mu_shift        (mu_shift),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .slope_factor    (slope_factor)
  );

  // PILOT WINDOW
  logic signed [TONE_WIDTH-1:0] tone [4];

  pjc_est_window u_window (
    .clk        (clk),
    .scan_en    (scan_en),
    .beat_first (beat_valid & beat_sob),
    .beat_mask  (beat_mask),
    .beat_data  (beat_data),
    .coef       (coef),
    .tone_load  (stage[21]),
    .tone       (tone)
  );

  // DEMIXER
  logic signed [16:0] turned_re [2];
  logic signed [16:0] turned_im [2];
  logic [1:0]         half_turn;
  logic               x_weaker;

  pjc_est_demixer u_demixer (
    .clk           (clk),
    .srst_n        (srst_n_q),
    .scan_en       (scan_en),
    .tone          (tone),
    .pair_enable   (|stage[23:21] | (|stage[33:31])),
    .pair_start    (stage[21] | stage[31]),
    .update_start  (stage[31] | stage[32]),
    .mix_sum_load  (stage[24]),
    .mix_load      (stage[25]),
    .square_enable (|stage[30:25]),
    .square_start  (stage[25] | stage[28]),
    .gain_start    (stage[28] | stage[29]),
    .error_load    (stage[28]),
    .gain_load     (stage[31]),
    .step_load     (stage[34]),
    .tap_commit    (tap_commit),
    .mu_shift      (mu_shift),
    .mixed         (mixed),
    .turned_re     (turned_re),
    .turned_im     (turned_im),
    .half_turn     (half_turn),
    .x_weaker      (x_weaker),
    .tap           (tap),
    .tap_saturated (tap_saturated)
  );

  // PHASE LANES
  logic signed [PHASE_LANE_WIDTH-1:0] combined;

  pjc_est_phase_lanes u_lanes (
    .clk          (clk),
    .srst_n       (srst_n_q),
    .scan_en      (scan_en),
    .turned_re    (turned_re),
    .turned_im    (turned_im),
    .half_turn    (half_turn),
    .x_weaker     (x_weaker),
    .cordic_start (stage[25]),
    .unwrap_load  (stage[33]),
    .compare_load (stage[34]),
    .filter_load  (stage[35]),
    .lane_commit  (lane_commit),
    .combine_load (stage[37]),
    .kp_shift     (kp_shift),
    .ki_shift     (ki_shift),
    .combined     (combined)
  );

  // SLOPE
  pjc_est_slope u_slope (
    .clk            (clk),
    .srst_n         (srst_n_q),
    .scan_en        (scan_en),
    .combined       (combined),
    .slope_factor   (slope_factor),
    .estimate_load  (stage[38]),
    .slope_load     (stage[39]),
    .estimate       (estimate),
    .estimate_valid (estimate_valid),
    .slope          (slope)
  );

endmodule
