// Stream merger

module stream_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,

  // Partition code streams
  input  logic [3:0]       code_valid,
  output logic [3:0]       code_ready,
  input  logic [3:0][63:0] code_data,
  input  logic [3:0]       code_last,

  // Output FIFO write side
  input  logic             write_space,
  output logic             write_valid,
  output logic [63:0]      write_data,
  output logic             idle
);

  logic [1:0]  turn;
  logic [1:0]  turn_next;
  logic [3:0]  transfer;
  logic        packet_end;
  logic [63:0] selected_data;

  // Take words only from the partition whose turn it is
  assign transfer   = code_valid & code_ready;
  assign packet_end = |(transfer & code_last);
  assign turn_next  = packet_end ? turn + 2'd1 : turn;

  // Select the data of the one ready partition
  always_comb begin
    selected_data = 64'd0;
    for (int p = 0; p < 4; p++) begin
      if (code_ready[p]) begin
        selected_data = selected_data | code_data[p];
      end
    end
  end

  // Drive ready from a register, so that each partition sees a full cycle of wire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn       <= 2'd0;
      code_ready <= 4'd0;
    end else if (restart) begin
      turn       <= 2'd0;
      code_ready <= 4'd0;
    end else begin
      turn <= turn_next;
      for (int p = 0; p < 4; p++) begin
        code_ready[p] <= write_space && (turn_next == 2'(p));
      end
    end
  end

  // Write register in front of the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_data  <= 64'd0;
    end else begin
      write_valid <= |transfer;
      if (|transfer) begin
        write_data <= selected_data;
      end
    end
  end

  assign idle = !write_valid && !(|code_valid);

endmodule
