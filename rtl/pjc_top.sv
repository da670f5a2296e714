// Top level of the pilot-tone jitter canceller.
module pjc_top
  import pjc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic                       in_sob,
  input  logic [LANES*LANE_BITS-1:0] in_data,
  output logic                       out_valid,
  output logic                       out_sob,
  output logic [LANES*LANE_BITS-1:0] out_data,
  input  logic                       cfg_in_valid,
  output logic                       cfg_in_ready,
  input  logic [31:0]                cfg_in_data,
  output logic                       cfg_out_valid,
  input  logic                       cfg_out_ready,
  output logic [31:0]                cfg_out_data,
  input  logic                       tr_step,
  output logic [ESTIMATE_WIDTH-1:0]  tr_estimate,
  output logic                       tr_estimate_valid,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // PARTITION SCAN CHAINS
  // Each partition chain starts and ends in a flop of the top beside the
  // south pins, which the layout turns into a scan flop with its scan input
  // on its data input. A chain is two flops longer than inside its
  // partition. The route between the south pins and a partition then gets a
  // whole cycle, where it would otherwise share with the partition the 40%
  // of the period that scan_in and scan_out leave inside.
  logic [SCAN_CHAINS-1:TOP_CHAINS] scan_in_stage;
  logic [SCAN_CHAINS-1:TOP_CHAINS] partition_scan_out;
  logic [SCAN_CHAINS-1:TOP_CHAINS] scan_out_stage;

  always_ff @(posedge clk) begin
    scan_in_stage <= scan_in[SCAN_CHAINS-1:TOP_CHAINS];
    scan_out_stage <= partition_scan_out;
  end

  assign scan_out[SCAN_CHAINS-1:TOP_CHAINS] = scan_out_stage;

  // RESET
  // A second synchronizer beside the configuration pins gates the handshake
  // outputs, so that the fall of rst_n reaches them over a short path. The
  // two may take the release at different edges, so the configuration block
  // gates the handshakes with both.
  logic srst_n;
  logic handshake_srst_n;

  pjc_reset_sync u_reset_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .srst_n (srst_n)
  );

  pjc_reset_sync u_handshake_reset_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .srst_n (handshake_srst_n)
  );

  // INPUT STAGE
  logic                       beat_valid;
  logic                       beat_sob;
  logic [LANES*LANE_BITS-1:0] beat_data;

  pjc_top_input_stage u_input_stage (
    .clk        (clk),
    .srst_n     (srst_n),
    .in_valid   (in_valid),
    .in_sob     (in_sob),
    .in_data    (in_data),
    .beat_valid (beat_valid),
    .beat_sob   (beat_sob),
    .beat_data  (beat_data)
  );

  // CONFIGURATION
  logic        commit_apply;
  logic        commit_pending;
  logic        window_write;
  logic [7:0]  window_data;
  logic [7:0]  window_shadow;
  logic        reg_valid;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_rvalid;
  logic [15:0] reg_rdata;

  pjc_top_config u_config (
    .clk            (clk),
    .srst_n         (srst_n),
    .handshake_srst_n (handshake_srst_n),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready),
    .cfg_out_data   (cfg_out_data),
    .commit_apply   (commit_apply),
    .window_shadow  (window_shadow),
    .commit_pending (commit_pending),
    .window_write   (window_write),
    .window_data    (window_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rvalid     (reg_rvalid),
    .reg_rdata      (reg_rdata)
  );

  // PILOT SELECTOR
  logic                        pw_valid;
  logic                        pw_sob;
  logic                        pw_commit;
  logic [WINDOW-1:0]           pw_mask;
  logic [WINDOW*LANE_BITS-1:0] pw_data;

  pjc_top_pilot_select u_pilot_select (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_sob       (beat_sob),
    .beat_data      (beat_data),
    .commit_pending (commit_pending),
    .window_write   (window_write),
    .window_data    (window_data),
    .commit_apply   (commit_apply),
    .window_shadow  (window_shadow),
    .pw_valid       (pw_valid),
    .pw_sob         (pw_sob),
    .pw_commit      (pw_commit),
    .pw_mask        (pw_mask),
    .pw_data        (pw_data)
  );

  // TIMING RECOVERY
  logic                      step;
  logic [ESTIMATE_WIDTH-1:0] estimate;
  logic                      estimate_valid;

  pjc_top_timing u_timing (
    .clk               (clk),
    .srst_n            (srst_n),
    .tr_step           (tr_step),
    .tr_estimate       (tr_estimate),
    .tr_estimate_valid (tr_estimate_valid),
    .step              (step),
    .estimate          (estimate),
    .estimate_valid    (estimate_valid)
  );

  // ESTIMATOR
  logic [SLOPE_WIDTH-1:0] slope;

  pjc_estimator u_estimator (
    .clk            (clk),
    .srst_n         (srst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rvalid     (reg_rvalid),
    .reg_rdata      (reg_rdata),
    .pw_valid       (pw_valid),
    .pw_sob         (pw_sob),
    .pw_commit      (pw_commit),
    .pw_mask        (pw_mask),
    .pw_data        (pw_data),
    .step           (step),
    .slope          (slope),
    .estimate       (estimate),
    .estimate_valid (estimate_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in_stage[7:4]),
    .scan_out       (partition_scan_out[7:4])
  );

  // SLOPE CHANNELS
  logic [SLOPE_WIDTH-1:0] channel_slope [4];

  pjc_top_slope_channel u_slope_channel0 (
    .clk       (clk),
    .slope_in  (slope),
    .slope_out (channel_slope[0])
  );

  pjc_top_slope_channel u_slope_channel1 (
    .clk       (clk),
    .slope_in  (slope),
    .slope_out (channel_slope[1])
  );

  pjc_top_slope_channel u_slope_channel2 (
    .clk       (clk),
    .slope_in  (slope),
    .slope_out (channel_slope[2])
  );

  pjc_top_slope_channel u_slope_channel3 (
    .clk       (clk),
    .slope_in  (slope),
    .slope_out (channel_slope[3])
  );

  // SLICES
  logic [3:0]                 slice_valid;
  logic [3:0]                 slice_sob;
  logic [LANES*LANE_BITS-1:0] slice_data;

  pjc_slice u_slice0 (
    .clk       (clk),
    .srst_n    (srst_n),
    .slice_id  (2'd0),
    .in_valid  (beat_valid),
    .in_sob    (beat_sob),
    .in_data   (beat_data[SLICE_BITS*0 +: SLICE_BITS]),
    .slope     (channel_slope[0]),
    .out_valid (slice_valid[0]),
    .out_sob   (slice_sob[0]),
    .out_data  (slice_data[SLICE_BITS*0 +: SLICE_BITS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in_stage[11:8]),
    .scan_out  (partition_scan_out[11:8])
  );

  pjc_slice u_slice1 (
    .clk       (clk),
    .srst_n    (srst_n),
    .slice_id  (2'd1),
    .in_valid  (beat_valid),
    .in_sob    (beat_sob),
    .in_data   (beat_data[SLICE_BITS*1 +: SLICE_BITS]),
    .slope     (channel_slope[1]),
    .out_valid (slice_valid[1]),
    .out_sob   (slice_sob[1]),
    .out_data  (slice_data[SLICE_BITS*1 +: SLICE_BITS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in_stage[15:12]),
    .scan_out  (partition_scan_out[15:12])
  );

  pjc_slice u_slice2 (
    .clk       (clk),
    .srst_n    (srst_n),
    .slice_id  (2'd2),
    .in_valid  (beat_valid),
    .in_sob    (beat_sob),
    .in_data   (beat_data[SLICE_BITS*2 +: SLICE_BITS]),
    .slope     (channel_slope[2]),
    .out_valid (slice_valid[2]),
    .out_sob   (slice_sob[2]),
    .out_data  (slice_data[SLICE_BITS*2 +: SLICE_BITS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in_stage[19:16]),
    .scan_out  (partition_scan_out[19:16])
  );

  pjc_slice u_slice3 (
    .clk       (clk),
    .srst_n    (srst_n),
    .slice_id  (2'd3),
    .in_valid  (beat_valid),
    .in_sob    (beat_sob),
    .in_data   (beat_data[SLICE_BITS*3 +: SLICE_BITS]),
    .slope     (channel_slope[3]),
    .out_valid (slice_valid[3]),
    .out_sob   (slice_sob[3]),
    .out_data  (slice_data[SLICE_BITS*3 +: SLICE_BITS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in_stage[23:20]),
    .scan_out  (partition_scan_out[23:20])
  );

  // OUTPUT STAGE
  // The slices run in lockstep, so slice 0 stands for all in out_valid and
  // out_sob, and the start flags of the other three are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] sob_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sob_unused = slice_sob[3:1];

  pjc_top_output_stage u_output_stage (
    .clk         (clk),
    .srst_n      (srst_n),
    .slice_valid (slice_valid),
    .slice_sob   (slice_sob[0]),
    .slice_data  (slice_data),
    .out_valid   (out_valid),
    .out_sob     (out_sob),
    .out_data    (out_data)
  );

  // SCAN
  // The top's own chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
