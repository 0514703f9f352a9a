// Output FIFO

module output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,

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

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  stored_count;
  logic        write_men;
  logic        read_issue;
  logic        read_men;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic        landing;
  logic        bist_landing;
  logic [63:0] read_word;
  logic [63:0] capture_data;
  logic        capture_valid;
  logic [63:0] prefetch0_data;
  logic        prefetch0_last;
  logic        prefetch0_valid;
  logic [63:0] prefetch1_data;
  logic        prefetch1_last;
  logic        prefetch1_valid;
  logic        depart;
  logic [2:0]  committed;
  logic        keep0_valid;
  logic        keep1_valid;
  logic        capture_to0;
  logic        capture_to1;
  logic        capture_moves;
  logic [4:0]  packet_left;
  logic [4:0]  header_words;
  logic        capture_last;
  logic [4:0]  packet_left_next;

  // Keep the SRAMs disabled during shift
  assign write_men         = write_valid && !shift_mode;
  assign read_men          = read_issue && !shift_mode;
  assign bist_write_enable = bist_write_men && !shift_mode;
  assign bist_read_enable  = bist_read_men && !shift_mode;

  // Words held after the read pipeline: the word landing now, the capture and both prefetch registers
  assign depart    = prefetch0_valid && coded_ready;
  assign committed = 3'(landing) + 3'(capture_valid) + 3'(prefetch0_valid) + 3'(prefetch1_valid) - 3'(depart);

  // Issue a read only when it and every word in flight have a register to land in
  assign read_issue = (stored_count != 10'd0) && (committed <= 3'd2);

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

  // Pointers and fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      stored_count  <= 10'd0;
      write_space   <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      stored_count <= stored_count + 10'(write_valid) - 10'(read_issue);
      write_space  <= (stored_count + 10'(write_valid)) <= 10'(512 - SPACE_MARGIN);
    end
  end

  // Mark the reads that land in the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing      <= 1'b0;
      bist_landing <= 1'b0;
    end else begin
      landing      <= read_men;
      bist_landing <= bist_en && bist_read_enable && bist_read_ren;
    end
  end

  // Move the capture register into the first free prefetch register
  assign keep0_valid   = depart ? prefetch1_valid : prefetch0_valid;
  assign keep1_valid   = !depart && prefetch1_valid;
  assign capture_to0   = capture_valid && !keep0_valid;
  assign capture_to1   = capture_valid && keep0_valid && !keep1_valid;
  assign capture_moves = capture_to0 || capture_to1;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_left <= 5'd0;
    end else if (capture_moves) begin
      packet_left <= packet_left_next;
    end
  end

  // Read capture register, loaded straight from the SRAMs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= 64'd0;
    end else if (landing || bist_landing) begin
      capture_data <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= landing || (capture_valid && !capture_moves);
    end
  end

  // Check that a landing word always finds the capture register free, and that no write finds the FIFO full
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(landing && capture_valid && !capture_moves));
      assert (!(write_valid && stored_count == 10'd512));
    end
  end

  assign bist_read_data_low  = capture_data[31:0];
  assign bist_read_data_high = capture_data[63:32];

  // Prefetch register 0 drives the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch0_valid <= 1'b0;
      prefetch0_data  <= 64'd0;
      prefetch0_last  <= 1'b0;
    end else begin
      prefetch0_valid <= keep0_valid || capture_to0;
      if (capture_to0) begin
        prefetch0_data <= capture_data;
        prefetch0_last <= capture_last;
      end else if (depart) begin
        prefetch0_data <= prefetch1_data;
        prefetch0_last <= prefetch1_last;
      end
    end
  end

  // Prefetch register 1 takes the word that finds register 0 full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch1_valid <= 1'b0;
      prefetch1_data  <= 64'd0;
      prefetch1_last  <= 1'b0;
    end else begin
      prefetch1_valid <= keep1_valid || capture_to1;
      if (capture_to1) begin
        prefetch1_data <= capture_data;
        prefetch1_last <= capture_last;
      end
    end
  end

  assign coded_valid = prefetch0_valid;
  assign coded_data  = prefetch0_data;
  assign coded_last  = prefetch0_last;

  // Nothing stored, in flight or arriving
  assign empty = (stored_count == 10'd0) && !write_valid && !landing && !capture_valid && !prefetch0_valid && !prefetch1_valid;

endmodule
