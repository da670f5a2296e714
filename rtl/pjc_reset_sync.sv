// Two-flop reset synchronizer with asynchronous assertion.
module pjc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic srst_n
);

  logic stage_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_n <= 1'b0;
      srst_n <= 1'b0;
    end else begin
      stage_n <= 1'b1;
      srst_n <= stage_n;
    end
  end

endmodule
