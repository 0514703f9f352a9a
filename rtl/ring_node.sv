// Register ring node

module ring_node #(
  parameter bit TOP = 1'b0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_async,
  input  logic        test_mode,
  input  logic [2:0]  node_id,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        ctrl_flag,
  input  logic [5:0]  status,
  output logic        command_valid,
  output logic [1:0]  command_register,
  output logic [15:0] command_data,
  input  logic        command_ready
);

  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL      = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h02;
  localparam logic [7:0] ADDRESS_COS_ADDR  = 8'h03;
  localparam logic [7:0] ADDRESS_COS_VALID = 8'h05;

  logic        ring_core_rst_n;
  logic        core_reset_ring;
  logic        core_refuse;
  logic        frame_skip;
  logic        byte_valid;
  logic [2:0]  frame_position;
  logic [2:0]  frame_node;
  logic [2:0]  node_id_q;
  logic        frame_match;
  logic        frame_write;
  logic [7:0]  frame_address;
  logic [15:0] write_data;
  logic        frame_readable;
  logic        frame_ring_writable;
  logic        frame_core_writable;
  logic        frame_error;
  logic        frame_accept;
  logic        frame_commit;
  logic        command_pending;
  logic [15:0] id_value;
  logic [15:0] read_data;
  logic [7:0]  out_byte;
  logic        ctrl_bit;
  logic [3:0]  status_core;
  logic [3:0]  status_ring;
  logic [3:0]  status_read;
  logic [1:0]  words_held;

  // Ring side view of the core reset
  lfc_reset_sync u_core_reset_view (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n_async),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // Ignore a frame already under way when the ring reset ends, up to its gap, so that no part of
  // it is passed on
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_skip <= 1'b1;
    end else if (!in_valid) begin
      frame_skip <= 1'b0;
    end
  end

  assign byte_valid = in_valid && !frame_skip;

  // Count the bytes of a frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_position <= 3'd0;
    end else if (!byte_valid) begin
      frame_position <= 3'd0;
    end else if (frame_position != 3'd5) begin
      frame_position <= frame_position + 3'd1;
    end
  end

  // Keep the header
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_node  <= 3'd0;
      frame_write <= 1'b0;
    end else if (frame_position == 3'd0) begin
      frame_node  <= in_data[6:4];
      frame_write <= in_data[7];
    end
  end

  // Keep the address and write data
  // Capture on the byte position alone, so that the ring inputs pass one mux before their flops.
  // A byte taken in a gap is replaced by the next frame before it is used. These flops and
  // frame_commit have no ring reset because they load the core-side command, which only the core
  // reset clears. An asynchronous ring reset could otherwise clear some of them just before the
  // command is taken.
  always_ff @(posedge ring_clk) begin
    case (frame_position)
      3'd1: begin
        frame_address <= in_data;
      end
      3'd2: begin
        write_data[15:8] <= in_data;
      end
      3'd3: begin
        write_data[7:0] <= in_data;
      end
      default: begin
      end
    endcase
  end

  // Register the node number, which comes from pins tied at the top, so that the ports into
  // the node pass no logic before a flop
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      node_id_q <= 3'd0;
    end else begin
      node_id_q <= node_id;
    end
  end

  assign frame_match = (frame_node == node_id_q);

  // Take the core reset view and the pending command into flops that change only on ring_clk
  // edges. The core reset asserts the view and clears the command half asynchronously, and the
  // two status bits, the commit and the STATUS read each take the decision from one of these
  // flops, so that a core reset at any time gives a status byte with exactly one of ack and err.
  // The ring reset sets both, as a core in reset refuses core-side writes, and no frame is served
  // before they load again.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_reset_ring <= 1'b1;
      core_refuse     <= 1'b1;
    end else begin
      core_reset_ring <= !ring_core_rst_n;
      core_refuse     <= command_pending || !ring_core_rst_n;
    end
  end

  // Decode the address
  assign frame_readable      = (frame_address == ADDRESS_ID) || (frame_address == ADDRESS_CTRL) || (frame_address == ADDRESS_STATUS);
  assign frame_ring_writable = (frame_address == ADDRESS_CTRL);
  assign frame_core_writable = TOP && (frame_address >= ADDRESS_COS_ADDR) && (frame_address <= ADDRESS_COS_VALID);

  // Refuse a core-side write while the core is in reset or busy with the last one
  always_comb begin
    if (!frame_write) begin
      frame_error = !frame_readable;
    end else if (frame_ring_writable) begin
      frame_error = 1'b0;
    end else if (frame_core_writable) begin
      frame_error = core_refuse;
    end else begin
      frame_error = 1'b1;
    end
  end

  // Commit a write in the cycle after its status byte
  assign frame_accept = (frame_position == 3'd4) && frame_match && frame_write && !frame_error;

  // Clear on the first ring_clk edge of a ring reset, since byte_valid is then low. A reset that
  // meets this edge can leave the flop metastable, and it has a whole ring_clk cycle to settle
  // before the command half and ctrl_bit take it.
  always_ff @(posedge ring_clk) begin
    frame_commit <= byte_valid && frame_accept;
  end

  // Read data
  assign id_value   = TOP ? 16'h4C46 : {13'h0A00, node_id_q};
  // The core reset clears every status bit at once, so the synchronized bits can pass through a
  // mixture of old and new values, such as a word count that never was; they read 0 while the
  // core reset view is set, which it is before any of them has changed
  assign status_read = core_reset_ring ? 4'd0 : status_ring;
  assign words_held  = {status_read[3], status_read[2] & !status_read[3]};

  always_comb begin
    case (frame_address)
      ADDRESS_ID:     read_data = id_value;
      ADDRESS_CTRL:   read_data = {15'd0, ctrl_bit};
      ADDRESS_STATUS: read_data = {10'd0, words_held, 1'b0, status_read[1], core_reset_ring, status_read[0]};
      default:        read_data = 16'd0;
    endcase
  end

  // Substitute read data and status into the frame
  always_comb begin
    out_byte = in_data;
    if (frame_match && !frame_write && frame_position == 3'd2) begin
      out_byte = read_data[15:8];
    end
    if (frame_match && !frame_write && frame_position == 3'd3) begin
      out_byte = read_data[7:0];
    end
    if (frame_match && frame_position == 3'd4) begin
      out_byte = {!frame_error, frame_error, in_data[5:0]};
    end
  end

  // Delay every byte by one cycle
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_valid <= byte_valid;
      out_data  <= out_byte;
    end
  end

  // Control register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ctrl_bit <= 1'b0;
    end else if (frame_commit && frame_ring_writable) begin
      ctrl_bit <= write_data[0];
    end
  end

  lfc_sync u_ctrl_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_bit),
    .q     (ctrl_flag)
  );

  // Register the status bits before the crossing, the word count in Gray code (0, 1, 3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_core <= 4'd0;
    end else begin
      status_core <= {status[5], status[5] | status[4], status[2], status[0]};
    end
  end

  lfc_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_core),
    .q     (status_ring)
  );

  // Core-side commands
  if (TOP) begin : g_command
    logic command_request;
    logic command_request_core;
    logic command_acknowledge;
    logic command_acknowledge_ring;
    logic [1:0]  register_hold;
    logic [15:0] data_hold;

    // Reset the ring half with the core reset view, so that a ring reset never cuts a command that the core may already hold
    always_ff @(posedge ring_clk or negedge ring_core_rst_n) begin
      if (!ring_core_rst_n) begin
        command_request <= 1'b0;
        register_hold   <= 2'd0;
        data_hold       <= 16'd0;
      end else if (frame_commit && frame_core_writable) begin
        command_request <= 1'b1;
        register_hold   <= 2'(frame_address - ADDRESS_COS_ADDR);
        data_hold       <= write_data;
      end else if (command_acknowledge_ring) begin
        command_request <= 1'b0;
      end
    end

    lfc_sync u_acknowledge_sync (
      .clk   (ring_clk),
      .rst_n (ring_core_rst_n),
      .d     (command_acknowledge),
      .q     (command_acknowledge_ring)
    );

    assign command_pending = command_request || command_acknowledge_ring;

    // Core half of the handshake
    lfc_sync u_request_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (command_request),
      .q     (command_request_core)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        command_acknowledge <= 1'b0;
      end else if (command_valid && command_ready) begin
        command_acknowledge <= 1'b1;
      end else if (!command_request_core) begin
        command_acknowledge <= 1'b0;
      end
    end

    // Hold the data from the ring half, stable from request to acknowledge
    assign command_valid    = command_request_core && !command_acknowledge;
    assign command_register = register_hold;
    assign command_data     = data_hold;
  end else begin : g_no_command
    assign command_pending  = 1'b0;
    assign command_valid    = 1'b0;
    assign command_register = 2'd0;
    assign command_data     = 16'd0;
  end

endmodule
