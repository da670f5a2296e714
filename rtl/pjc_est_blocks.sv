// Block tracking, phase-step flags and event counters.
module pjc_est_blocks (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        beat_valid,
  input  logic        beat_sob,
  input  logic        step,
  input  logic        flag_load,        // flags of the block ahead of its commits
  input  logic        block_commit,
  output logic        block_done,       // beat 15 of a complete block
  output logic        block_step_own,
  output logic        block_step_prev,
  output logic [15:0] step_count,
  output logic [15:0] cut_count,
  output logic [15:0] block_count
);

  // BEAT POSITION
  logic       in_block;
  logic [3:0] beat;
  logic       start;
  logic       follow;
  logic       cut;

  assign start = beat_valid & beat_sob;
  assign follow = beat_valid & ~beat_sob & in_block;
  assign cut = in_block & (~beat_valid | beat_sob);
  assign block_done = follow & (beat == 4'd14);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_block <= 1'b0;
      beat <= 4'd0;
    end else begin
      in_block <= start | (follow & ~block_done);
      beat <= start ? 4'd0 : beat + 4'd1;
    end
  end

  // STEP FLAGS
  // A strobe with no block in progress is held for the next block to start.
  logic own_flag;
  logic previous_flag;
  logic pending_flag;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      own_flag <= 1'b0;
      previous_flag <= 1'b0;
      pending_flag <= 1'b0;
    end else if (start) begin
      own_flag <= pending_flag | step;
      previous_flag <= own_flag;
      pending_flag <= 1'b0;
    end else if (follow) begin
      own_flag <= own_flag | step;
    end else begin
      pending_flag <= pending_flag | step;
    end
  end

  // The flags are taken with the last beat and move on once more before the
  // commits, because the next block's last beat can come in the cycle of
  // this block's tap commit.
  logic done_own;
  logic done_previous;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      done_own <= 1'b0;
      done_previous <= 1'b0;
    end else if (block_done) begin
      done_own <= own_flag | step;
      done_previous <= previous_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      block_step_own <= 1'b0;
      block_step_prev <= 1'b0;
    end else if (flag_load) begin
      block_step_own <= done_own;
      block_step_prev <= done_previous;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      step_count <= '0;
      cut_count <= '0;
      block_count <= '0;
    end else begin
      step_count <= step_count + 16'(step);
      cut_count <= cut_count + 16'(cut);
      block_count <= block_count + 16'(block_commit);
    end
  end

endmodule
