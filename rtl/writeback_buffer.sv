// Write-back buffer

module writeback_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             shift,
  input  logic [255:0]     column_pixels,
  input  logic [15:0]      left_select,
  output logic [15:0]      left,
  output logic [3:0][63:0] write_data
);

  // Entry 0 is the last finished column, entry 3 the one that waits for its write-back
  logic [255:0] previous [4];

  // Move every column on when the current one has been read for the last time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous[0] <= '0;
      previous[1] <= '0;
      previous[2] <= '0;
      previous[3] <= '0;
    end else if (shift) begin
      previous[0] <= column_pixels;
      previous[1] <= previous[0];
      previous[2] <= previous[1];
      previous[3] <= previous[2];
    end
  end

  // Left neighbour of the pixel in the predictor's first stage, selected one-hot
  always_comb begin
    left = 16'd0;
    for (int c = 0; c < 16; c++) begin
      if (left_select[c]) begin
        left = left | previous[0][16 * c +: 16];
      end
    end
  end

  // Column a is written to bank j during beat j of column a + 4
  assign write_data = previous[3];

endmodule
