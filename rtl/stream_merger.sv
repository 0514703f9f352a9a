// Stream merger

module stream_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             test_mode,

  // Partition code streams
  input  logic [3:0]       code_valid,
  output logic [3:0]       code_ready,
  input  logic [3:0][63:0] code_data,
  input  logic [3:0]       code_last,

  // BIST hold and the partitions that are held and empty
  input  logic             hold,
  input  logic [3:0]       part_idle,

  // Output FIFO write side
  input  logic             write_space,
  output logic             write_valid,
  output logic [63:0]      write_data,
  output logic             idle
);

  // A grant comes back as a word two cycles later, so four entries per partition keep one
  // partition streaming at a word per cycle
  localparam int DEPTH = 4;

  logic [3:0][DEPTH-1:0][64:0] entry;
  logic [3:0][1:0]             entry_read;
  logic [3:0][1:0]             entry_write;
  logic [3:0][2:0]             entry_count;
  logic [3:0][2:0]             count_next;
  logic [3:0]                  granted;
  logic [3:0]                  pop;
  logic [1:0]                  turn;
  logic [64:0]                 head;
  logic                        head_valid;
  logic                        take;
  logic                        flush;
  logic                        empty;

  // Send the head word of the partition whose turn it is
  assign head       = entry[turn][entry_read[turn]];
  assign head_valid = entry_count[turn] != 3'd0;
  assign take       = head_valid && write_space && !flush;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    assign pop[p]        = flush || (take && turn == 2'(p));
    assign count_next[p] = (pop[p] && entry_count[p] != 3'd0) ? entry_count[p] + 3'(code_valid[p]) - 3'd1 : entry_count[p] + 3'(code_valid[p]);

    // Keep the words of each partition in its own entries
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[p]       <= '0;
        entry_read[p]  <= 2'd0;
        entry_write[p] <= 2'd0;
        entry_count[p] <= 3'd0;
      end else if (restart || flush) begin
        entry_read[p]  <= 2'd0;
        entry_write[p] <= 2'd0;
        entry_count[p] <= 3'd0;
      end else begin
        if (code_valid[p]) begin
          entry[p][entry_write[p]] <= {code_last[p], code_data[p]};
          entry_write[p]           <= entry_write[p] + 2'd1;
        end
        if (pop[p] && entry_count[p] != 3'd0) begin
          entry_read[p] <= entry_read[p] + 2'd1;
        end
        entry_count[p] <= count_next[p];
      end
    end

    // Grant a word only when it and every word still granted have an entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        code_ready[p] <= 1'b0;
        granted[p]    <= 1'b0;
      end else if (restart) begin
        code_ready[p] <= 1'b0;
        granted[p]    <= 1'b0;
      end else begin
        code_ready[p] <= flush || (32'(count_next[p]) + 32'(granted[p]) + 32'(code_ready[p]) < DEPTH);
        granted[p]    <= code_ready[p];
      end
    end

    // An entry is always free for an arriving word, in functional mode, since scan loads the
    // partitions' code ports with patterns
    always_ff @(posedge clk) begin
      if (rst_n && !test_mode) begin
        assert (!(code_valid[p] && entry_count[p] == 3'(DEPTH) && !pop[p]));
      end
    end
  end

  // Move the turn on after the last word of a packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (restart) begin
      turn <= 2'd0;
    end else if (take && head[64]) begin
      turn <= turn + 2'd1;
    end
  end

  // Drop what the fixed order can no longer send before BIST
  // Under the hold, a partition whose turn it is and that is idle will send nothing more, so
  // the packets that other partitions coded ahead of it would wait forever. They are taken and
  // dropped, which leaves the stream a whole-packet prefix of the fixed order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else if (restart || !hold) begin
      flush <= 1'b0;
    end else if (part_idle[turn] && !head_valid) begin
      flush <= 1'b1;
    end
  end

  // Write register in front of the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_data  <= 64'd0;
    end else begin
      write_valid <= take;
      write_data  <= head[63:0];
    end
  end

  always_comb begin
    empty = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (entry_count[p] != 3'd0 || code_valid[p]) begin
        empty = 1'b0;
      end
    end
  end

  assign idle = !write_valid && empty;

endmodule
