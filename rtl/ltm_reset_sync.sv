// Reset synchronizer
module ltm_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert at once with the pin, release on the second edge after it rises.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = stage2;

endmodule
