// Register ring master for the block testbench
`timescale 1ns / 1ps

module lfc_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  // A byte driven after edge e is taken by the first node at e+1 and leaves the fifth node
  // after e+5, so the bench sees it at edge e+6.
  localparam int RETURN_EDGES = 6;
  localparam int RETURN_TIMEOUT = 40;
  localparam int RESULT_SLOTS = 4096;

  // Bytes after the fifth that a long frame may carry
  localparam int TAIL_BYTES = 11;

  localparam logic [7:0] ACK = 8'h80;
  localparam logic [7:0] ERR = 8'h40;

  // Nodes 0 to 3 are the partitions and 4 the top
  localparam int BLOCK_NODES = 5;

  typedef struct packed {
    int          id;
    longint      drive_edge;
    int          length;
    logic [39:0] content;
    logic [8*TAIL_BYTES-1:0] tail;
  } sent_frame_t;

  int     errors = 0;
  int     printed = 0;
  longint edge_count = 0;
  bit     armed = 1'b0;
  bit     sending = 1'b0;
  int     next_id = 0;
  int     frames_returned = 0;

  sent_frame_t sent_queue [$];

  bit          result_done    [RESULT_SLOTS];
  bit          result_lost    [RESULT_SLOTS];
  logic [39:0] result_content [RESULT_SLOTS];
  int          result_length  [RESULT_SLOTS];

  logic [39:0] receive_content = '0;
  logic [8*TAIL_BYTES-1:0] receive_tail = '0;
  int          receive_length = 0;
  longint      receive_first_edge = 0;

  initial begin
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    for (int i = 0; i < RESULT_SLOTS; i++) begin
      result_done[i] = 1'b0;
      result_lost[i] = 1'b0;
      result_content[i] = '0;
      result_length[i] = 0;
    end
  end

  // Report one failed check
  function automatic void fail(input string message);
    errors++;
    if (printed < 30) begin
      $display("ERROR ring at %0.1f ns: %s", $realtime, message);
      printed++;
    end
  endfunction

  function automatic logic [7:0] frame_byte(input logic [39:0] content, input int index);
    return content[39 - 8 * index -: 8];
  endfunction

  // Bytes of a short frame that must pass unchanged: every byte sent, except bytes 2 and 3 of a
  // read that names a node of the block, which take its read data
  function automatic logic [39:0] short_mask(input logic [39:0] content, input int length);
    logic [39:0] mask;
    mask = {40{1'b1}} << (40 - 8 * length);
    if (!content[39] && int'(content[38:36]) < BLOCK_NODES) begin
      mask[23:8] = 16'h0000;
    end
    return mask;
  endfunction

  function automatic logic [7:0] tail_byte(input logic [8*TAIL_BYTES-1:0] tail, input int index);
    return tail[8 * TAIL_BYTES - 1 - 8 * index -: 8];
  endfunction

  // Count edges
  always @(posedge ring_clk) begin
    edge_count <= edge_count + 1;
  end

  // Drop every frame in flight when the ring reset is asserted
  always @(negedge ring_rst_n) begin
    while (sent_queue.size() > 0) begin
      sent_frame_t lost_frame;
      lost_frame = sent_queue.pop_front();
      result_lost[lost_frame.id % RESULT_SLOTS] = 1'b1;
      result_done[lost_frame.id % RESULT_SLOTS] = 1'b1;
    end
  end

  // Collect returned frames and match them in order with the sent ones
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (armed && ring_out_valid) begin
        fail("ring_out_valid high during ring reset");
      end
      receive_length = 0;
    end else if (ring_out_valid) begin
      if (receive_length == 0) begin
        receive_first_edge = edge_count;
        receive_content = '0;
        receive_tail = '0;
      end
      if (receive_length < 5) begin
        receive_content[39 - 8 * receive_length -: 8] = ring_out_data;
      end else if (receive_length < 5 + TAIL_BYTES) begin
        receive_tail[8 * TAIL_BYTES - 1 - 8 * (receive_length - 5) -: 8] = ring_out_data;
      end
      receive_length++;
    end else if (receive_length > 0) begin
      finish_frame();
      receive_length = 0;
    end
  end

  task automatic finish_frame();
    sent_frame_t sent;
    if (!armed) begin
      return;
    end
    if (sent_queue.size() == 0) begin
      fail($sformatf("unexpected frame of %0d bytes on ring_out, first byte %h", receive_length,
                     frame_byte(receive_content, 0)));
      return;
    end
    sent = sent_queue.pop_front();
    frames_returned++;
    if (receive_length != sent.length) begin
      fail($sformatf("frame %0d (%h) came back with %0d bytes, sent %0d", sent.id, sent.content,
                     receive_length, sent.length));
    end
    if (receive_first_edge - sent.drive_edge != RETURN_EDGES) begin
      fail($sformatf("frame %0d came back %0d ring cycles after it entered, expected 5", sent.id,
                     receive_first_edge - sent.drive_edge - 1));
    end
    if (sent.length >= 2 && receive_content[39:24] != sent.content[39:24]) begin
      fail($sformatf("frame %0d: bytes 0 and 1 changed from %h to %h", sent.id, sent.content[39:24],
                     receive_content[39:24]));
    end
    if (sent.length < 5 && ((receive_content ^ sent.content) & short_mask(sent.content, sent.length)) != 40'h0) begin
      fail($sformatf("short frame %0d changed from %h to %h", sent.id, sent.content, receive_content));
    end
    if (sent.length >= 5 && receive_content[5:0] != 6'h00) begin
      fail($sformatf("frame %0d: status byte %h has bits other than ack and err", sent.id,
                     frame_byte(receive_content, 4)));
    end

    // Bytes after the fifth pass every node unchanged
    for (int i = 5; i < sent.length && i < receive_length; i++) begin
      if (tail_byte(receive_tail, i - 5) != tail_byte(sent.tail, i - 5)) begin
        fail($sformatf("long frame %0d: byte %0d came back as %h, sent %h", sent.id, i,
                       tail_byte(receive_tail, i - 5), tail_byte(sent.tail, i - 5)));
      end
    end
    result_content[sent.id % RESULT_SLOTS] = receive_content;
    result_length[sent.id % RESULT_SLOTS] = receive_length;
    result_lost[sent.id % RESULT_SLOTS] = 1'b0;
    result_done[sent.id % RESULT_SLOTS] = 1'b1;
  endtask

  // Send one frame and return its id without waiting for it
  // With immediate set, the first byte is driven at once, so that the block takes it on the
  // next edge; otherwise it is driven after the next edge. Bytes stop when the ring reset is
  // asserted, unless during_reset is set, in which case nothing is expected back. A frame
  // longer than five bytes takes its later bytes from tail.
  task automatic send(input logic [39:0] content, input int length, input bit immediate,
                      input bit during_reset, output int id,
                      input logic [8*TAIL_BYTES-1:0] tail = '0);
    if (length > 5 + TAIL_BYTES) begin
      fail($sformatf("a frame of %0d bytes is longer than the bench can check", length));
      length = 5 + TAIL_BYTES;
    end
    while (sending) begin
      @(posedge ring_clk);
    end
    sending = 1'b1;
    id = next_id;
    next_id++;
    result_done[id % RESULT_SLOTS] = 1'b0;
    result_lost[id % RESULT_SLOTS] = 1'b0;
    if (!immediate) begin
      @(posedge ring_clk);
    end
    if (!during_reset && !ring_rst_n) begin
      result_lost[id % RESULT_SLOTS] = 1'b1;
      result_done[id % RESULT_SLOTS] = 1'b1;
      sending = 1'b0;
      return;
    end
    if (!during_reset) begin
      sent_queue.push_back('{id, immediate ? edge_count - 1 : edge_count, length, content, tail});
    end
    for (int i = 0; i < length; i++) begin
      if (i > 0) begin
        @(posedge ring_clk);
      end
      if (!ring_rst_n && !during_reset) begin
        break;
      end
      ring_in_data <= i < 5 ? frame_byte(content, i) : tail_byte(tail, i - 5);
      ring_in_valid <= 1'b1;
    end
    @(posedge ring_clk);
    ring_in_data <= 8'h00;
    ring_in_valid <= 1'b0;
    sending = 1'b0;
  endtask

  // Drive random bytes for a number of cycles, before the ring has been reset
  task automatic random_bytes(input int count, input logic [31:0] seed);
    logic [31:0] state;
    state = seed | 32'h1;
    repeat (count) begin
      @(posedge ring_clk);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      ring_in_data <= state[15:8];
      ring_in_valid <= state[2];
    end
    @(posedge ring_clk);
    ring_in_data <= 8'h00;
    ring_in_valid <= 1'b0;
  endtask

  // Wait for the answer to a frame
  task automatic wait_result(input int id, output logic [39:0] content, output bit lost);
    int waited;
    waited = 0;
    while (!result_done[id % RESULT_SLOTS] && waited < RETURN_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!result_done[id % RESULT_SLOTS]) begin
      lost = 1'b1;
      content = '0;
      if (ring_rst_n) begin
        fail($sformatf("frame %0d did not come back within %0d ring cycles", id, RETURN_TIMEOUT));
      end
      return;
    end
    lost = result_lost[id % RESULT_SLOTS];
    content = result_content[id % RESULT_SLOTS];
  endtask

  function automatic logic [39:0] make_frame(input bit write, input int node, input logic [7:0] address,
                                             input logic [15:0] data);
    return {write, node[2:0], 4'h0, address, write ? data : 16'h0000, 8'h00};
  endfunction

  // Do one access and return its status byte and data
  task automatic access(input bit write, input int node, input logic [7:0] address, input logic [15:0] data,
                        input bit immediate, output logic [7:0] status, output logic [15:0] read_data,
                        output bit lost);
    int id;
    logic [39:0] content;
    send(make_frame(write, node, address, data), 5, immediate, 1'b0, id);
    wait_result(id, content, lost);
    status = content[7:0];
    read_data = content[23:8];
    if (!lost && write && read_data != data) begin
      fail($sformatf("write node %0d address %h: data came back as %h, sent %h", node, address, read_data, data));
    end
  endtask

  // Read a register and check its value under a mask
  task automatic read_check(input int node, input logic [7:0] address, input logic [15:0] expected,
                            input logic [15:0] mask, input string what, input bit immediate = 1'b0);
    logic [7:0] status;
    logic [15:0] value;
    bit lost;
    access(1'b0, node, address, 16'h0000, immediate, status, value, lost);
    if (lost) begin
      fail($sformatf("%s: read of node %0d address %h was lost", what, node, address));
    end else if (status != ACK) begin
      fail($sformatf("%s: read of node %0d address %h answered status %h, expected ack", what, node, address, status));
    end else if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: node %0d address %h read %h, expected %h under mask %h", what, node, address, value,
                     expected, mask));
    end
  endtask

  // Read a register and return its value, checking only the ack
  task automatic read_value(input int node, input logic [7:0] address, output logic [15:0] value);
    logic [7:0] status;
    bit lost;
    access(1'b0, node, address, 16'h0000, 1'b0, status, value, lost);
    if (lost || status != ACK) begin
      fail($sformatf("read of node %0d address %h answered status %h%s", node, address, status,
                     lost ? " (lost)" : ""));
    end
  endtask

  // Write a register and expect ack
  task automatic write_check(input int node, input logic [7:0] address, input logic [15:0] data,
                             input string what, input bit immediate = 1'b0);
    logic [7:0] status;
    logic [15:0] value;
    bit lost;
    access(1'b1, node, address, data, immediate, status, value, lost);
    if (lost) begin
      fail($sformatf("%s: write of node %0d address %h was lost", what, node, address));
    end else if (status != ACK) begin
      fail($sformatf("%s: write of node %0d address %h answered status %h, expected ack", what, node, address, status));
    end
  endtask

  // Access and expect err
  task automatic error_check(input bit write, input int node, input logic [7:0] address, input logic [15:0] data,
                             input string what);
    logic [7:0] status;
    logic [15:0] value;
    bit lost;
    access(write, node, address, data, 1'b0, status, value, lost);
    if (lost) begin
      fail($sformatf("%s: frame to node %0d address %h was lost", what, node, address));
    end else if (status != ERR) begin
      fail($sformatf("%s: %s of node %0d address %h answered status %h, expected err", what,
                     write ? "write" : "read", node, address, status));
    end
  endtask

  // Send a frame that names no node and expect it back unchanged without ack
  task automatic pass_check(input bit write, input int node, input logic [7:0] address, input logic [15:0] data);
    int id;
    logic [39:0] sent;
    logic [39:0] content;
    bit lost;
    sent = make_frame(write, node, address, data);
    send(sent, 5, 1'b0, 1'b0, id);
    wait_result(id, content, lost);
    if (lost) begin
      fail($sformatf("frame for node %0d was lost", node));
    end else if (content != sent) begin
      fail($sformatf("frame for node %0d came back as %h, sent %h", node, content, sent));
    end
  endtask

  // Send a frame longer than five bytes and check its first five bytes as the answer to a
  // frame of five; finish_frame checks its length and its later bytes
  task automatic long_check(input bit write, input int node, input logic [7:0] address, input logic [15:0] data,
                            input int length, input logic [8*TAIL_BYTES-1:0] tail, input logic [7:0] expected_status,
                            input logic [15:0] expected_data, input string what);
    int id;
    logic [39:0] sent;
    logic [39:0] content;
    bit lost;
    sent = make_frame(write, node, address, data);
    send(sent, length, 1'b0, 1'b0, id, tail);
    wait_result(id, content, lost);
    if (lost) begin
      fail($sformatf("%s: frame of %0d bytes to node %0d was lost", what, length, node));
    end else if (content[39:24] != sent[39:24] || content[7:0] != expected_status || content[23:8] != expected_data) begin
      fail($sformatf("%s: frame of %0d bytes came back as %h, expected status %h and data %h", what, length, content,
                     expected_status, expected_data));
    end
  endtask

  // Send a frame shorter than five bytes and a full frame one gap cycle after it. The short
  // frame must come back with no status byte and with the bytes sent, except that a read of
  // three or four bytes naming a node of the block carries read_data in bytes 2 and 3. The
  // full frame must be answered with next_status and, under next_mask, next_data.
  task automatic short_check(input logic [39:0] sent, input int length, input logic [15:0] read_data,
                             input logic [39:0] next, input logic [7:0] next_status, input logic [15:0] next_data,
                             input logic [15:0] next_mask, input string what);
    int short_id;
    int next_id;
    logic [39:0] expected;
    logic [39:0] content;
    bit lost;
    expected = sent;
    if (!sent[39] && int'(sent[38:36]) < BLOCK_NODES) begin
      expected[23:8] = read_data;
    end
    expected &= {40{1'b1}} << (40 - 8 * length);
    send(sent, length, 1'b0, 1'b0, short_id);
    send(next, 5, 1'b0, 1'b0, next_id);

    // Check the short frame
    wait_result(short_id, content, lost);
    if (lost) begin
      fail($sformatf("%s: frame of %0d bytes was lost", what, length));
    end else begin
      if (result_length[short_id % RESULT_SLOTS] != length) begin
        fail($sformatf("%s: frame of %0d bytes came back with %0d, expected no status byte", what, length,
                       result_length[short_id % RESULT_SLOTS]));
      end
      if (content != expected) begin
        fail($sformatf("%s: frame of %0d bytes came back as %h, expected %h", what, length, content, expected));
      end
    end

    // Check the full frame one gap later
    wait_result(next_id, content, lost);
    if (lost) begin
      fail($sformatf("%s: full frame one gap after the short one was lost", what));
    end else if (content[39:24] != next[39:24] || content[7:0] != next_status
                 || (content[23:8] & next_mask) != (next_data & next_mask)) begin
      fail($sformatf("%s: full frame %h one gap after the short one came back as %h, expected status %h and data %h under %h",
                     what, next, content, next_status, next_data, next_mask));
    end
  endtask

  // Write a core-side register, repeating while the node answers err
  task automatic write_retry(input int node, input logic [7:0] address, input logic [15:0] data,
                             input int attempts, output int refused);
    logic [7:0] status;
    logic [15:0] value;
    bit lost;
    refused = 0;
    for (int i = 0; i < attempts; i++) begin
      access(1'b1, node, address, data, 1'b0, status, value, lost);
      if (!lost && status == ACK) begin
        return;
      end
      if (lost || status != ERR) begin
        fail($sformatf("write of node %0d address %h answered status %h%s", node, address, status,
                       lost ? " (lost)" : ""));
        return;
      end
      refused++;
    end
    fail($sformatf("write of node %0d address %h refused %0d times", node, address, attempts));
  endtask

endmodule
