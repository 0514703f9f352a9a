// Column packer

module packer (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     restart,
  input  logic [1:0]                               part_id,
  input  logic                                     column_valid,
  input  logic                                     column_open,
  input  logic [9:0]                               column_azimuth,
  input  logic                                     column_temporal,
  input  logic                                     raw_valid,
  input  logic [4:0]                               raw_count,
  input  logic [17:0]                              raw_bits,
  input  lfc_pkg::lane_code_t [lfc_pkg::LANES-1:0] lane_code,
  output logic                                     column_credit,
  output logic                                     drained,
  output logic                                     code_valid,
  input  logic                                     code_ready,
  output logic [63:0]                              code_data,
  output logic                                     code_last
);

  localparam int LANES = lfc_pkg::LANES;
  localparam int CODE_BITS = lfc_pkg::CODE_BITS;
  localparam int CHUNKS = (CODE_BITS + 63) / 64;
  localparam int RAW_WORDS = 5;
  localparam int SOURCES = LANES * CHUNKS + RAW_WORDS;
  localparam int SLOTS = 2;
  localparam int QUEUE_DEPTH = LANES + 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);

  // The first raw field of a column comes at least RAW_LEAD cycles after its column_valid. A raw
  // word is first written to the slot by the fourth field at the earliest, since a field has at
  // most 18 bits, and fields come at most one a cycle.
  localparam int RAW_LEAD = 3;
  localparam int SLOT_LEAD = RAW_LEAD + 3;

  // Column slots
  logic [SLOTS-1:0][9:0]                        slot_azimuth;
  logic [SLOTS-1:0]                             slot_temporal;
  logic [SLOTS-1:0][LANES-1:0][CODE_BITS-1:0]   slot_code;
  logic [SLOTS-1:0][LANES-1:0][7:0]             slot_code_length;
  logic [SLOTS-1:0][LANES-1:0]                  slot_code_done;
  logic [SLOTS-1:0][RAW_WORDS-1:0][63:0]        slot_raw;
  logic [SLOTS-1:0][8:0]                        slot_raw_length;
  logic [SLOTS-1:0]                             slot_raw_done;

  // Slot pointers and occupancy
  logic                  column_slot;
  logic                  raw_slot;
  logic [LANES-1:0]      lane_slot;
  logic                  send_slot;
  logic [1:0]            columns_held;
  logic                  packet_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      columns_held <= '0;
    end else if (restart) begin
      columns_held <= '0;
    end else begin
      columns_held <= columns_held + 2'(column_valid) - 2'(packet_done);
    end
  end

  // Take the header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_slot <= '0;
      slot_azimuth <= '0;
      slot_temporal <= '0;
    end else if (restart) begin
      column_slot <= '0;
    end else if (column_valid) begin
      slot_azimuth[column_slot] <= column_azimuth;
      slot_temporal[column_slot] <= column_temporal;
      column_slot <= !column_slot;
    end
  end

  // Take the lane codes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_slot <= '0;
      slot_code <= '0;
      slot_code_length <= '0;
      slot_code_done <= '0;
    end else if (restart) begin
      lane_slot <= '0;
      slot_code_done <= '0;
    end else begin
      if (packet_done) begin
        slot_code_done[send_slot] <= '0;
      end
      for (int k = 0; k < LANES; k++) begin
        if (lane_code[k].valid) begin
          slot_code[lane_slot[k]][k] <= lane_code[k].bits;
          slot_code_length[lane_slot[k]][k] <= lane_code[k].length;
          slot_code_done[lane_slot[k]][k] <= 1'b1;
          lane_slot[k] <= !lane_slot[k];
        end
      end
    end
  end

  // Raw bit assembly
  logic [8:0]  raw_fill;
  logic [3:0]  raw_field;
  logic [63:0] raw_partial;
  logic        raw_tail;
  logic        tail_slot;
  logic [2:0]  tail_word;

  // Rotate the field to the fill position; bits past the word end wrap to the next word's top
  logic [63:0]  field_aligned;
  logic [63:0]  field_rotated;
  logic [63:0]  fill_mask;
  logic [63:0]  raw_merged;
  logic [63:0]  raw_spill;
  logic [8:0]   raw_fill_next;
  logic         raw_crossing;

  assign field_aligned = {18'({13'd0, raw_bits} << (5'd18 - raw_count)), 46'd0};
  assign field_rotated = 64'({field_aligned, field_aligned} >> raw_fill[5:0]);
  assign fill_mask = {64{1'b1}} >> raw_fill[5:0];
  assign raw_merged = (raw_tail ? 64'd0 : raw_partial) | (field_rotated & fill_mask);
  assign raw_spill = field_rotated & ~fill_mask;
  assign raw_fill_next = raw_fill + {4'd0, raw_count};
  assign raw_crossing = ({1'b0, raw_fill[5:0]} + {2'd0, raw_count}) >= 7'd64;

  // The last field of a column can leave a full word and a partial one, so the partial word is
  // written one cycle later, when the first field of the next column cannot fill a word.
  logic        raw_write;
  logic        raw_write_slot;
  logic [2:0]  raw_write_word;
  logic [63:0] raw_write_data;

  assign raw_write = raw_tail || (raw_valid && raw_crossing);
  assign raw_write_slot = raw_tail ? tail_slot : raw_slot;
  assign raw_write_word = raw_tail ? tail_word : raw_fill[8:6];
  assign raw_write_data = raw_tail ? raw_partial : raw_merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_slot <= '0;
      raw_fill <= '0;
      raw_field <= '0;
      raw_partial <= '0;
      raw_tail <= 1'b0;
      tail_slot <= '0;
      tail_word <= '0;
    end else if (restart) begin
      raw_slot <= '0;
      raw_fill <= '0;
      raw_field <= '0;
      raw_partial <= '0;
      raw_tail <= 1'b0;
    end else begin
      raw_tail <= 1'b0;
      if (raw_valid) begin
        raw_partial <= raw_crossing ? raw_spill : raw_merged;
        if (raw_field == 4'd15) begin
          raw_fill <= '0;
          raw_field <= '0;
          raw_slot <= !raw_slot;
          raw_tail <= 1'b1;
          tail_slot <= raw_slot;
          tail_word <= raw_fill_next[8:6];
        end else begin
          raw_fill <= raw_fill_next;
          raw_field <= raw_field + 4'd1;
        end
      end else if (raw_tail) begin
        raw_partial <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_raw <= '0;
      slot_raw_length <= '0;
      slot_raw_done <= '0;
    end else if (restart) begin
      slot_raw_done <= '0;
    end else begin
      if (packet_done) begin
        slot_raw_done[send_slot] <= 1'b0;
      end
      if (raw_write) begin
        slot_raw[raw_write_slot][raw_write_word] <= raw_write_data;
      end
      if (raw_valid && raw_field == 4'd15) begin
        slot_raw_length[raw_slot] <= raw_fill_next;
      end
      if (raw_tail) begin
        slot_raw_done[tail_slot] <= 1'b1;
      end
    end
  end

  // Packet sizes of both slots, then the oldest slot's
  logic [SLOTS-1:0][9:0] slot_code_total;
  logic [SLOTS-1:0][4:0] slot_chunks;
  logic [SLOTS-1:0][2:0] slot_partials;
  logic [SLOTS-1:0][4:0] slot_words;
  logic [LANES-1:0][7:0] ready_length;
  logic [3:0][7:0]       header_length;
  logic                  send_ready;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_code_total[s] = '0;
      slot_chunks[s] = '0;
      slot_partials[s] = '0;
      for (int k = 0; k < LANES; k++) begin
        slot_code_total[s] = slot_code_total[s] + {2'd0, slot_code_length[s][k]};
        slot_chunks[s] = slot_chunks[s] + 5'(({1'b0, slot_code_length[s][k]} + 9'd63) >> 6);
        slot_partials[s] = slot_partials[s] + 3'(slot_code_length[s][k][5:0] != 6'd0);
      end
      slot_words[s] = 5'd1 + 5'((slot_code_total[s] + {1'b0, slot_raw_length[s]} + 10'd63) >> 6);
    end
  end

  assign ready_length = slot_code_length[send_slot];
  assign send_ready = slot_raw_done[send_slot] && (&slot_code_done[send_slot]);

  always_comb begin
    header_length = '0;
    for (int k = 0; k < LANES; k++) begin
      header_length[k] = ready_length[k];
    end
  end

  // Register the packet's sizes and header a cycle before its push, which keeps their sums out
  // of the word path. The slot does not change while it waits or is pushed, and the cycle after
  // a packet ends loads the next slot with prepared low.
  logic [LANES-1:0][7:0] send_length;
  logic [8:0]            send_raw_length;
  logic [9:0]            send_code_total;
  logic [4:0]            send_words;
  logic [4:0]            send_chunks;
  logic [2:0]            send_partials;
  logic [63:0]           header;
  logic                  prepared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_length <= '0;
      send_raw_length <= '0;
      send_code_total <= '0;
      send_words <= '0;
      send_chunks <= '0;
      send_partials <= '0;
      header <= '0;
      prepared <= 1'b0;
    end else begin
      send_length <= ready_length;
      send_raw_length <= slot_raw_length[send_slot];
      send_code_total <= slot_code_total[send_slot];
      send_words <= slot_words[send_slot];
      send_chunks <= slot_chunks[send_slot];
      send_partials <= slot_partials[send_slot];
      header <= {part_id, slot_azimuth[send_slot], slot_temporal[send_slot], slot_words[send_slot],
                 header_length[0], header_length[1], header_length[2], header_length[3], 14'd0};
      prepared <= send_ready && !packet_done && !restart;
    end
  end

  // Chunk sources of each slot: the lane codes in 64-bit pieces, then the raw words
  logic [SLOTS-1:0][SOURCES-1:0][63:0] sources;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < LANES; k++) begin
        for (int j = 0; j < CHUNKS; j++) begin
          sources[s][k * CHUNKS + j] = 64'({64'd0, slot_code[s][k]} >> (64 * j));
        end
      end
      for (int w = 0; w < RAW_WORDS; w++) begin
        sources[s][LANES * CHUNKS + w] = slot_raw[s][w];
      end
    end
  end

  // Push steps
  typedef enum logic [1:0] {
    PUSH_IDLE,
    PUSH_CODE,
    PUSH_RAW,
    PUSH_FLUSH
  } push_state_t;

  push_state_t                  push_state;
  logic [$clog2(LANES)-1:0]     push_lane;
  logic [1:0]                   push_chunk;
  logic [2:0]                   push_word;
  logic [4:0]                   packet_words;
  logic [4:0]                   packet_emitted;
  logic [4:0]                   pushes_left;
  logic [2:0]                   partials_left;
  logic [63:0]                  hold;
  logic [5:0]                   hold_count;

  // Queue in front of the port
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic [QUEUE_BITS-1:0]        queue_read;
  logic [QUEUE_BITS-1:0]        queue_write;
  logic [QUEUE_BITS-1:0]        queue_count;
  logic [2:0]                   queue_packets;

  // Steps of the push
  // The chunk that a step takes is selected by registers that are set together with the step,
  // one-hot over the slot sources, so that no decoding lies between the step and the word.
  logic [2:0]                       raw_words_used;
  logic [SLOTS-1:0][SOURCES-1:0]    step_select;
  logic                             step_header;
  logic [6:0]                       step_joined;
  logic                             step_partial;
  logic [63:0]                      chunk;

  assign raw_words_used = 3'((send_raw_length + 9'd63) >> 6);

  always_comb begin
    chunk = step_header ? header : 64'd0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < SOURCES; i++) begin
        if (step_select[s][i]) begin
          chunk = chunk | sources[s][i];
        end
      end
    end
  end

  // Join the chunk to the held bits
  // The chunk, right-aligned, is rotated so that its part for the held word lies below the held
  // bits and the rest at the top of the next word.
  logic [63:0]  chunk_rotated;
  logic [63:0]  hold_mask;
  logic [63:0]  joined_high;
  logic [63:0]  joined_low;
  logic         full;
  logic         push;
  logic         emit;
  logic [63:0]  emit_word;
  logic         emit_last;

  assign chunk_rotated = 64'({chunk, chunk} >> step_joined[5:0]);
  assign hold_mask = {64{1'b1}} >> hold_count;
  assign joined_high = hold | (chunk_rotated & hold_mask);
  assign joined_low = chunk_rotated & ~hold_mask;
  assign full = push_state == PUSH_FLUSH || step_joined[6];

  // A step that gives a word needs room in the queue
  assign push = (push_state != PUSH_IDLE || prepared) && (!full || queue_count != QUEUE_BITS'(QUEUE_DEPTH));
  assign emit = push && full;
  assign emit_word = (push_state == PUSH_FLUSH) ? hold : joined_high;
  assign emit_last = emit && (packet_emitted + 5'd1 == packet_words) && push_state != PUSH_IDLE;

  // Find the step after this one
  logic [4:0]               emitted_after;
  logic                     final_chunk;
  push_state_t              state_next;
  logic [$clog2(LANES)-1:0] lane_next;
  logic [1:0]               chunk_next;
  logic [2:0]               word_next;
  logic                     slot_next;
  logic [5:0]               hold_count_next;
  logic [1:0]               lane_top;
  logic [6:0]               lane_top_size;

  assign emitted_after = packet_emitted + 5'(emit);

  always_comb begin
    final_chunk = 1'b0;
    if (push_state == PUSH_CODE && push_chunk == 2'd0 && push_lane == $clog2(LANES)'(LANES - 1)) begin
      final_chunk = raw_words_used == 3'd0;
    end
    if (push_state == PUSH_RAW && push_word == raw_words_used - 3'd1) begin
      final_chunk = 1'b1;
    end
  end

  assign packet_done = push && ((final_chunk && emitted_after == packet_words) || push_state == PUSH_FLUSH);

  always_comb begin
    state_next = push_state;
    lane_next = push_lane;
    chunk_next = push_chunk;
    word_next = push_word;
    case (push_state)
      PUSH_IDLE: begin
        state_next = PUSH_CODE;
        lane_next = '0;
        chunk_next = 2'((send_length[0] - 8'd1) >> 6);
      end
      PUSH_CODE: begin
        if (push_chunk != 2'd0) begin
          chunk_next = push_chunk - 2'd1;
        end else if (push_lane != $clog2(LANES)'(LANES - 1)) begin
          lane_next = push_lane + 1'b1;
          chunk_next = 2'((send_length[push_lane + 1'b1] - 8'd1) >> 6);
        end else if (!final_chunk) begin
          state_next = PUSH_RAW;
          word_next = '0;
        end else begin
          state_next = (emitted_after == packet_words) ? PUSH_IDLE : PUSH_FLUSH;
        end
      end
      PUSH_RAW: begin
        word_next = push_word + 3'd1;
        if (final_chunk) begin
          state_next = (emitted_after == packet_words) ? PUSH_IDLE : PUSH_FLUSH;
        end
      end
      default: begin
        state_next = PUSH_IDLE;
      end
    endcase
  end

  assign slot_next = packet_done ? !send_slot : send_slot;
  assign hold_count_next = packet_done ? 6'd0 : step_joined[5:0];

  // Size and source of the next step
  assign lane_top = 2'((send_length[lane_next] - 8'd1) >> 6);
  assign lane_top_size = {1'b0, send_length[lane_next][5:0] - 6'd1} + 7'd1;

  logic [SLOTS-1:0][SOURCES-1:0] select_next;
  logic                          header_next;
  logic [6:0]                    size_next;
  logic                          partial_next;

  always_comb begin
    select_next = '0;
    header_next = 1'b0;
    size_next = 7'd64;
    partial_next = 1'b0;
    case (state_next)
      PUSH_IDLE: begin
        header_next = 1'b1;
      end
      PUSH_CODE: begin
        select_next[slot_next][32'(lane_next) * CHUNKS + 32'(chunk_next)] = 1'b1;
        if (chunk_next == lane_top) begin
          size_next = lane_top_size;
          partial_next = lane_top_size != 7'd64;
        end
      end
      PUSH_RAW: begin
        select_next[slot_next][LANES * CHUNKS + 32'(word_next)] = 1'b1;
      end
      default: begin
        size_next = 7'd0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_state <= PUSH_IDLE;
      push_lane <= '0;
      push_chunk <= '0;
      push_word <= '0;
      packet_words <= '0;
      packet_emitted <= '0;
      pushes_left <= '0;
      partials_left <= '0;
      hold <= '0;
      hold_count <= '0;
      send_slot <= '0;
      step_select <= '0;
      step_header <= 1'b1;
      step_joined <= 7'd64;
      step_partial <= 1'b0;
    end else if (restart) begin
      push_state <= PUSH_IDLE;
      pushes_left <= '0;
      partials_left <= '0;
      hold <= '0;
      hold_count <= '0;
      send_slot <= '0;
      step_select <= '0;
      step_header <= 1'b1;
      step_joined <= 7'd64;
      step_partial <= 1'b0;
    end else if (push) begin
      hold <= packet_done ? 64'd0 : full ? joined_low : joined_high;
      hold_count <= hold_count_next;
      packet_emitted <= emitted_after;
      pushes_left <= pushes_left - 5'd1;
      push_state <= state_next;
      push_lane <= lane_next;
      push_chunk <= chunk_next;
      push_word <= word_next;
      send_slot <= slot_next;
      step_select <= select_next;
      step_header <= header_next;
      step_joined <= {1'b0, hold_count_next} + size_next;
      step_partial <= partial_next;
      if (step_partial) begin
        partials_left <= partials_left - 3'd1;
      end
      if (push_state == PUSH_IDLE) begin
        packet_words <= send_words;
        packet_emitted <= 5'd1;
        pushes_left <= send_chunks + send_words - 5'd1 - 5'(send_code_total >> 6);
        partials_left <= send_partials;
      end
    end
  end

  // Accept a third column while the oldest slot is still pushed out when that is sure to end
  // before the new column's first raw word is written to the slot.
  logic [4:0]            emits_left;
  logic [QUEUE_BITS-1:0] queue_free;

  assign emits_left = packet_words - packet_emitted;
  assign queue_free = QUEUE_BITS'(QUEUE_DEPTH) - queue_count;
  assign column_credit = columns_held < 2'(SLOTS) ||
                         (columns_held == 2'(SLOTS) && push_state != PUSH_IDLE &&
                          pushes_left <= 5'(SLOT_LEAD) && 32'(emits_left) <= 32'(queue_free));

  // Send a packet only when no word of it can be late: each partial lane chunk still to come
  // can cost one word, so the queue must be that far ahead of the port.
  logic sending;
  logic start;
  logic pop;
  logic head_last;

  assign head_last = queue_last[queue_read];
  assign start = queue_count != '0 && (queue_packets != 3'd0 || 32'(queue_count) > 32'(partials_left));
  assign code_valid = queue_count != '0 && (sending || start);
  assign code_data = queue_data[queue_read];
  assign code_last = head_last;
  assign pop = code_valid && code_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      queue_data <= '0;
      queue_last <= '0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      queue_packets <= '0;
    end else if (restart) begin
      sending <= 1'b0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      queue_packets <= '0;
    end else begin
      sending <= pop ? !head_last : code_valid;
      if (emit) begin
        queue_data[queue_write] <= emit_word;
        queue_last[queue_write] <= emit_last;
        queue_write <= (queue_write == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= (queue_read == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + QUEUE_BITS'(emit) - QUEUE_BITS'(pop);
      queue_packets <= queue_packets + 3'(emit_last) - 3'(pop && head_last);
    end
  end

  // Count a column whose beats stopped under the BIST hold as gone, since it never completes
  // and the restart after the run clears it
  assign drained = columns_held == {1'b0, column_open} && queue_count == '0;

  // Slot and queue bounds
  assert property (@(posedge clk) !rst_n || !column_valid || column_credit);
  assert property (@(posedge clk) !rst_n || !raw_valid || raw_count <= 5'd18);
  assert property (@(posedge clk) !rst_n || !raw_write || columns_held != 2'd3 || raw_write_slot != send_slot);
  assert property (@(posedge clk) !rst_n || !sending || queue_count != '0);
  assert property (@(posedge clk) !rst_n || !packet_done || pushes_left == 5'd1);

  for (genvar k = 0; k < LANES; k++) begin : lane_check
    assert property (@(posedge clk) !rst_n || !lane_code[k].valid || !slot_code_done[lane_slot[k]][k]);
    assert property (@(posedge clk) !rst_n || !lane_code[k].valid || columns_held != 2'd3 || lane_slot[k] != send_slot);
  end

endmodule
