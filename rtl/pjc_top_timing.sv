// Timing-recovery port registers between the north pins and the estimator.
module pjc_top_timing
  import pjc_pkg::*;
(
  input  logic                      clk,
  input  logic                      srst_n,
  input  logic                      tr_step,
  output logic [ESTIMATE_WIDTH-1:0] tr_estimate,
  output logic                      tr_estimate_valid,
  output logic                      step,
  input  logic [ESTIMATE_WIDTH-1:0] estimate,
  input  logic                      estimate_valid
);

  // STEP STROBE
  // The pin register has no reset so that nothing sits between pin and flop.
  // Its reset is applied one stage later with the delayed reset instead.
  logic step_pin;
  logic srst_n_delayed;

  always_ff @(posedge clk) begin
    step_pin <= tr_step;
    srst_n_delayed <= srst_n;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      step <= 1'b0;
    end else begin
      step <= step_pin & srst_n_delayed;
    end
  end

  // ESTIMATE
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tr_estimate_valid <= 1'b0;
      tr_estimate <= '0;
    end else begin
      tr_estimate_valid <= estimate_valid;
      tr_estimate <= estimate;
    end
  end

endmodule
