// Memory BIST controller

module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,

  // TAP link
  input  logic        mbist_request,
  output logic        mbist_acknowledge,
  output logic        running,
  output logic        done,
  output logic [18:0] fail,

  // Partitions
  output logic        restart,
  output logic        part_mbist_hold,
  output logic        part_mbist_start,
  input  logic [3:0]  part_mbist_done,
  input  logic [15:0] part_mbist_fail,
  input  logic        datapath_idle,

  // Cosine table
  output logic        cosine_bist_en,
  output logic        cosine_bist_men,
  output logic        cosine_bist_wen,
  output logic        cosine_bist_ren,
  output logic [9:0]  cosine_bist_addr,
  output logic [15:0] cosine_bist_din,
  input  logic [15:0] cosine_bist_read_data,

  // Output FIFO
  output logic        fifo_bist_en,
  output logic        fifo_bist_write_men,
  output logic        fifo_bist_write_wen,
  output logic [8:0]  fifo_bist_write_addr,
  output logic [31:0] fifo_bist_write_data,
  output logic        fifo_bist_read_men,
  output logic        fifo_bist_read_ren,
  output logic [8:0]  fifo_bist_read_addr,
  input  logic [31:0] fifo_bist_read_data_low,
  input  logic [31:0] fifo_bist_read_data_high
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    SETUP,
    RUN,
    CLOSE,
    DRAIN,
    COLLECT,
    FINISH
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       request_clk;
  logic       request_rise;
  logic [1:0] request_settle;
  logic       request_previous;
  logic [2:0] element;
  logic       phase;
  logic [9:0] cosine_address;
  logic [8:0] fifo_address;
  logic       fifo_element_finished;
  logic       fifo_active;
  logic       element_up;
  logic       next_element_up;
  logic       two_operations;
  logic       operation_write;
  logic       cosine_last;
  logic       fifo_last;
  logic       address_step;
  logic       element_end;
  logic [9:0] cosine_forward;
  logic [9:0] cosine_backward;
  logic [8:0] fifo_forward;
  logic [8:0] fifo_backward;
  logic       cosine_read;
  logic       fifo_read;
  logic       cosine_valid_first;
  logic       cosine_valid_second;
  logic       fifo_valid_first;
  logic       fifo_valid_second;
  logic       expect_first;
  logic       expect_second;

  // Request from the TAP
  lfc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_request),
    .q     (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_acknowledge <= 1'b0;
    end else begin
      mbist_acknowledge <= request_clk;
    end
  end

  // Take a request only on a rise seen after the synchronizer has settled from a core reset.
  // The TAP holds its request until it sees the acknowledge on a TCK edge, which can be long
  // after a run when TCK stops, so a request that is still high after a reset counts as old.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_settle   <= 2'd0;
      request_previous <= 1'b1;
    end else if (request_settle != 2'd2) begin
      request_settle   <= request_settle + 2'd1;
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_clk;
    end
  end

  assign request_rise = request_clk && !request_previous;

  // Walk the elements up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_up      = (element != 3'd3) && (element != 3'd4);
  assign next_element_up = (element != 3'd2) && (element != 3'd3);
  assign two_operations  = (element != 3'd0) && (element != 3'd5);
  assign operation_write = phase || (element == 3'd0);
  assign cosine_last     = element_up ? (cosine_address == 10'd1) : (cosine_address == 10'd0);
  assign fifo_last       = element_up ? (fifo_address == 9'd1) : (fifo_address == 9'd0);
  assign address_step    = !two_operations || phase;
  assign element_end     = address_step && cosine_last;
  assign fifo_active     = !fifo_element_finished;

  // Step the full-period sequences and their inverses
  assign cosine_forward  = {cosine_address[0] ^ cosine_address[3] ^ (cosine_address[9:1] == 9'd0), cosine_address[9:1]};
  assign cosine_backward = {cosine_address[8:0], cosine_address[9] ^ cosine_address[2] ^ (cosine_address[8:0] == 9'd0)};
  assign fifo_forward    = {fifo_address[0] ^ fifo_address[4] ^ (fifo_address[8:1] == 8'd0), fifo_address[8:1]};
  assign fifo_backward   = {fifo_address[7:0], fifo_address[8] ^ fifo_address[3] ^ (fifo_address[7:0] == 8'd0)};

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_rise) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (datapath_idle) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        state_next = RUN;
      end
      RUN: begin
        if (element_end && element == 3'd5) begin
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        state_next = DRAIN;
      end
      DRAIN: begin
        state_next = COLLECT;
      end
      COLLECT: begin
        if (&part_mbist_done) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // State, enables and partition controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      cosine_bist_en   <= 1'b0;
      cosine_bist_men  <= 1'b0;
      fifo_bist_en     <= 1'b0;
      part_mbist_hold  <= 1'b0;
      part_mbist_start <= 1'b0;
      restart          <= 1'b0;
    end else begin
      state            <= state_next;
      cosine_bist_en   <= (state_next == SETUP) || (state_next == RUN) || (state_next == CLOSE);
      cosine_bist_men  <= (state_next == RUN);
      fifo_bist_en     <= (state_next == SETUP) || (state_next == RUN) || (state_next == CLOSE);
      part_mbist_hold  <= (state_next != IDLE) && (state_next != FINISH);
      part_mbist_start <= (state_next != IDLE) && (state_next != HOLD) && (state_next != FINISH);
      restart          <= (state_next == FINISH);
    end
  end

  // Element, phase and addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element               <= 3'd0;
      phase                 <= 1'b0;
      cosine_address        <= 10'd0;
      fifo_address          <= 9'd0;
      fifo_element_finished <= 1'b0;
    end else if (state != RUN) begin
      element               <= 3'd0;
      phase                 <= 1'b0;
      cosine_address        <= 10'd0;
      fifo_address          <= 9'd0;
      fifo_element_finished <= 1'b0;
    end else if (!address_step) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      if (element_end) begin
        element               <= element + 3'd1;
        cosine_address        <= next_element_up ? 10'd0 : 10'd1;
        fifo_address          <= next_element_up ? 9'd0 : 9'd1;
        fifo_element_finished <= 1'b0;
      end else begin
        if (element_up) begin
          cosine_address <= cosine_forward;
        end else begin
          cosine_address <= cosine_backward;
        end

        // Let the shorter FIFO sequence wait at its last address for the element to end
        if (fifo_last) begin
          fifo_element_finished <= 1'b1;
        end else if (element_up) begin
          fifo_address <= fifo_forward;
        end else begin
          fifo_address <= fifo_backward;
        end
      end
    end
  end

  // Drive the cosine table
  assign cosine_read      = (state == RUN) && !operation_write;
  assign cosine_bist_wen  = (state == RUN) && operation_write;
  assign cosine_bist_ren  = cosine_read;
  assign cosine_bist_addr = cosine_address;
  assign cosine_bist_din  = {16{element[0]}};

  // Drive the output FIFO, writes on the write port and reads on the read port
  assign fifo_read            = (state == RUN) && fifo_active && !operation_write;
  assign fifo_bist_write_men  = (state == RUN) && fifo_active && operation_write;
  assign fifo_bist_write_wen  = fifo_bist_write_men;
  assign fifo_bist_write_addr = fifo_address;
  assign fifo_bist_write_data = {32{element[0]}};
  assign fifo_bist_read_men   = fifo_read;
  assign fifo_bist_read_ren   = fifo_read;
  assign fifo_bist_read_addr  = fifo_address;

  // Delay the expected value to the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_valid_first  <= 1'b0;
      cosine_valid_second <= 1'b0;
      fifo_valid_first    <= 1'b0;
      fifo_valid_second   <= 1'b0;
      expect_first        <= 1'b0;
      expect_second       <= 1'b0;
    end else begin
      cosine_valid_first  <= cosine_read;
      cosine_valid_second <= cosine_valid_first;
      fifo_valid_first    <= fifo_read;
      fifo_valid_second   <= fifo_valid_first;
      expect_first        <= !element[0];
      expect_second       <= expect_first;
    end
  end

  // Status and fail bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      fail    <= 19'd0;
    end else begin
      if (state == IDLE && request_rise) begin
        done <= 1'b0;
        fail <= 19'd0;
      end

      if (state == HOLD && state_next == SETUP) begin
        running <= 1'b1;
      end

      if (state == COLLECT && (&part_mbist_done)) begin
        running    <= 1'b0;
        fail[15:0] <= part_mbist_fail;
      end

      // Set done a cycle after running falls and the last fail bit settles, so that the TAP never
      // captures done together with running or with a moving fail bit
      if (state == FINISH) begin
        done <= 1'b1;
      end

      if (cosine_valid_second && (expect_second ? !(&cosine_bist_read_data) : (|cosine_bist_read_data))) begin
        fail[16] <= 1'b1;
      end

      if (fifo_valid_second && (expect_second ? !(&fifo_bist_read_data_low) : (|fifo_bist_read_data_low))) begin
        fail[17] <= 1'b1;
      end

      if (fifo_valid_second && (expect_second ? !(&fifo_bist_read_data_high) : (|fifo_bist_read_data_high))) begin
        fail[18] <= 1'b1;
      end
    end
  end

endmodule
