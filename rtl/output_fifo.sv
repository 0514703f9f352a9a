// Output FIFO

module output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,
  input  logic        test_mode,

  // Write side
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_space,

  // Coded port
  output logic        coded_valid,
  input  logic        coded_ready,
  output logic [63:0] coded_data,
  output logic        coded_last,
  output logic        empty,

  // BIST
  input  logic        bist_en,
  input  logic        bist_write_men,
  input  logic        bist_write_wen,
  input  logic [8:0]  bist_write_addr,
  input  logic [31:0] bist_write_data,
  input  logic        bist_read_men,
  input  logic        bist_read_ren,
  input  logic [8:0]  bist_read_addr,
  output logic [31:0] bist_read_data_low,
  output logic [31:0] bist_read_data_high
);

  // Leave room for the three words that the merger can still take after write_space falls
  localparam int SPACE_MARGIN = 4;

  // The read is decided a cycle ahead, so that the SRAM pins come from registers, and a word
  // decided now reaches the prefetch registers three cycles later; four of them keep one word
  // a cycle flowing through that loop.
  localparam int PREFETCH = 4;

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  stored_count;
  logic        write_men;
  logic        read_decide;
  logic        read_issue;
  logic        read_men;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic        landing;
  logic [63:0] read_word;
  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_last;
  logic [4:0]  packet_left;
  logic [4:0]  header_words;
  logic [4:0]  packet_left_next;
  logic        depart;
  logic [2:0]  in_flight;
  logic [2:0]  prefetch_count;
  logic [2:0]  kept_count;
  logic [2:0]  prefetch_count_next;
  logic        capture_moves;
  logic [PREFETCH-1:0][64:0] prefetch;

  // Keep the SRAMs disabled during shift
  assign write_men         = write_valid && !shift_mode;
  assign read_men          = read_issue && !shift_mode;
  assign bist_write_enable = bist_write_men && !shift_mode;
  assign bist_read_enable  = bist_read_men && !shift_mode;

  // Words that will need a prefetch register: decided, landing, captured and held, less the
  // one leaving now
  assign depart      = coded_valid && coded_ready;
  assign in_flight   = 3'(read_issue) + 3'(landing) + 3'(capture_valid) + prefetch_count - 3'(depart);
  assign read_decide = (stored_count != 10'd0) && (in_flight < 3'(PREFETCH));

  // Low and high halves, write port A and read port B
  lfc_sram_2p512x32 u_fifo_low (
    .clk             (clk),
    .write_men       (write_men),
    .write_wen       (write_men),
    .write_addr      (write_pointer),
    .write_data      (write_data[31:0]),
    .read_men        (read_men),
    .read_ren        (read_men),
    .read_addr       (read_pointer),
    .read_data       (read_word[31:0]),
    .bist_en         (bist_en),
    .bist_write_men  (bist_write_enable),
    .bist_write_wen  (bist_write_wen),
    .bist_write_addr (bist_write_addr),
    .bist_write_data (bist_write_data),
    .bist_read_men   (bist_read_enable),
    .bist_read_ren   (bist_read_ren),
    .bist_read_addr  (bist_read_addr)
  );

  lfc_sram_2p512x32 u_fifo_high (
    .clk             (clk),
    .write_men       (write_men),
    .write_wen       (write_men),
    .write_addr      (write_pointer),
    .write_data      (write_data[63:32]),
    .read_men        (read_men),
    .read_ren        (read_men),
    .read_addr       (read_pointer),
    .read_data       (read_word[63:32]),
    .bist_en         (bist_en),
    .bist_write_men  (bist_write_enable),
    .bist_write_wen  (bist_write_wen),
    .bist_write_addr (bist_write_addr),
    .bist_write_data (bist_write_data),
    .bist_read_men   (bist_read_enable),
    .bist_read_ren   (bist_read_ren),
    .bist_read_addr  (bist_read_addr)
  );

  // Pointers, fill count and the registered read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      stored_count  <= 10'd0;
      write_space   <= 1'b0;
      read_issue    <= 1'b0;
      landing       <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      stored_count <= stored_count + 10'(write_valid) - 10'(read_decide);
      write_space  <= (stored_count + 10'(write_valid)) <= 10'(512 - SPACE_MARGIN);
      read_issue   <= read_decide;
      landing      <= read_men;
    end
  end

  // Count the words of each packet from its header
  assign header_words = capture_data[50:46];

  always_comb begin
    if (packet_left == 5'd0) begin
      capture_last     = header_words <= 5'd1;
      packet_left_next = capture_last ? 5'd0 : header_words - 5'd1;
    end else begin
      capture_last     = packet_left == 5'd1;
      packet_left_next = packet_left - 5'd1;
    end
  end

  // The captured word moves on in the cycle after it lands, since a place was kept for it
  assign capture_moves = capture_valid;
  assign kept_count          = prefetch_count - 3'(depart);
  assign prefetch_count_next = kept_count + 3'(capture_moves);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_left <= 5'd0;
    end else if (capture_moves) begin
      packet_left <= packet_left_next;
    end
  end

  // Read capture register, loaded straight from the SRAMs in every cycle
  // No enable sits in front of it, because the read data arrives late in the cycle. The SRAM
  // outputs hold the last word read, so the register keeps its word between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data  <= 64'd0;
      capture_valid <= 1'b0;
    end else begin
      capture_data  <= read_word;
      capture_valid <= landing;
    end
  end

  assign bist_read_data_low  = capture_data[31:0];
  assign bist_read_data_high = capture_data[63:32];

  // Prefetch registers, register 0 driving the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch       <= '0;
      prefetch_count <= 3'd0;
      coded_valid    <= 1'b0;
    end else begin
      for (int i = 0; i < PREFETCH; i++) begin
        if (capture_moves && 3'(i) == kept_count) begin
          prefetch[i] <= {capture_last, capture_data};
        end else if (depart && i < PREFETCH - 1) begin
          prefetch[i] <= prefetch[i + 1];
        end
      end
      prefetch_count <= prefetch_count_next;
      coded_valid    <= prefetch_count_next != 3'd0;
    end
  end

  // Check that the decided reads never overrun the prefetch registers, and that no write finds
  // the FIFO full, in functional mode, since scan loads the counts with patterns
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(capture_moves && kept_count == 3'(PREFETCH)));
      assert (!(write_valid && stored_count == 10'd512));
    end
  end

  assign coded_data  = prefetch[0][63:0];
  assign coded_last  = prefetch[0][64];

  // Nothing stored, in flight or arriving
  assign empty = (stored_count == 10'd0) && !write_valid && !read_issue && !landing && !capture_valid && !coded_valid;

endmodule
