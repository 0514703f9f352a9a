// Reset synchronizer

module lfc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_stage1;
  logic rst_stage2;

  // Assert at once, release on the second edge of clk
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_stage1 <= 1'b0;
      rst_stage2 <= 1'b0;
    end else begin
      rst_stage1 <= 1'b1;
      rst_stage2 <= rst_stage1;
    end
  end

  // Bypass in test mode so that the tester controls reset directly
  assign rst_n_out = test_mode ? rst_n_in : rst_stage2;

endmodule
