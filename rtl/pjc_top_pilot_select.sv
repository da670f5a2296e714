// Second stage of the staged input and the pilot-window selector feeding the estimator.
module pjc_top_pilot_select
  import pjc_pkg::*;
(
  input  logic                        clk,
  input  logic                        srst_n,
  input  logic                        scan_en,
  input  logic                        beat_valid,
  input  logic                        beat_sob,
  input  logic [LANES*LANE_BITS-1:0]  beat_data,
  input  logic                        commit_pending,
  input  logic                        window_write,
  input  logic [7:0]                  window_data,
  output logic                        commit_apply,
  output logic [7:0]                  window_shadow,
  output logic                        pw_valid,
  output logic                        pw_sob,
  output logic                        pw_commit,
  output logic [WINDOW-1:0]           pw_mask,
  output logic [WINDOW*LANE_BITS-1:0] pw_data
);

  // WINDOW START
  logic [7:0] window_start;  // active start, taken over on a committed beat 0
  logic       shadow_clk;
  logic       active_clk;

  assign commit_apply = beat_valid & beat_sob & commit_pending;

  pjc_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (window_write | ~srst_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  pjc_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (commit_apply | ~srst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!srst_n) begin
      window_shadow <= 8'd0;
    end else begin
      window_shadow <= window_data;
    end
  end

  always_ff @(posedge active_clk) begin
    if (!srst_n) begin
      window_start <= 8'd0;
    end else begin
      window_start <= window_shadow;
    end
  end

  // SECOND STAGE
  logic                       stage_valid;
  logic                       stage_sob;
  logic                       stage_commit;
  logic [3:0]                 stage_index;  // beat index of the last valid beat
  logic [LANES*LANE_BITS-1:0] stage_data;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stage_valid <= 1'b0;
      stage_sob <= 1'b0;
      stage_commit <= 1'b0;
      stage_index <= 4'd0;
    end else begin
      stage_valid <= beat_valid;
      stage_sob <= beat_sob;
      stage_commit <= commit_apply;
      if (beat_valid) begin
        stage_index <= beat_sob ? 4'd0 : stage_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= beat_data;
  end

  // WINDOW MASK
  logic [3:0]        first_beat;
  logic [3:0]        second_beat;
  logic [WINDOW-1:0] window_mask;

  assign first_beat = window_start[7:4];
  assign second_beat = window_start[7:4] + 4'd1;

  for (genvar i = 0; i < WINDOW; i++) begin : gen_mask
    logic crosses;  // bin i lies in the beat after the first

    assign crosses = 5'(window_start[3:0]) + 5'(i) > 5'd15;
    assign window_mask[i] = stage_valid & (stage_index == (crosses ? second_beat : first_beat));
  end

  // WINDOW LANES
  // The lanes are rotated down by the low bits of the start in four steps
  // (8, 4, 2 and 1 lanes), keeping only the lanes that a later step can reach.
  logic [LANE_BITS-1:0] rotate8 [15];
  logic [LANE_BITS-1:0] rotate4 [11];
  logic [LANE_BITS-1:0] rotate2 [9];
  logic [LANE_BITS-1:0] rotate1 [WINDOW];

  for (genvar i = 0; i < 15; i++) begin : gen_rotate8
    assign rotate8[i] = window_start[3] ? stage_data[LANE_BITS*((i + 8) % LANES) +: LANE_BITS]
                                        : stage_data[LANE_BITS*i +: LANE_BITS];
  end

  for (genvar i = 0; i < 11; i++) begin : gen_rotate4
    assign rotate4[i] = window_start[2] ? rotate8[i + 4] : rotate8[i];
  end

  for (genvar i = 0; i < 9; i++) begin : gen_rotate2
    assign rotate2[i] = window_start[1] ? rotate4[i + 2] : rotate4[i];
  end

  for (genvar i = 0; i < WINDOW; i++) begin : gen_rotate1
    assign rotate1[i] = window_start[0] ? rotate2[i + 1] : rotate2[i];
  end

  // PW OUTPUTS
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pw_valid <= 1'b0;
      pw_sob <= 1'b0;
      pw_commit <= 1'b0;
      pw_mask <= '0;
    end else begin
      pw_valid <= stage_valid;
      pw_sob <= stage_sob;
      pw_commit <= stage_commit;
      pw_mask <= window_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      pw_data[LANE_BITS*i +: LANE_BITS] <= rotate1[i];
    end
  end

endmodule
