// Bank March test

module mbist_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              done,
  output logic [3:0]        fail,
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [9:0]        bist_addr,
  output logic [63:0]       bist_din,
  input  logic [3:0][63:0]  read_data
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    CLOSE,
    DRAIN,
    FINISHED
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [2:0] element;
  logic       phase;
  logic [9:0] address;
  logic       element_up;
  logic       next_element_up;
  logic       two_operations;
  logic       operation_write;
  logic       address_last;
  logic       address_step;
  logic       element_end;
  logic [9:0] address_forward;
  logic [9:0] address_backward;
  logic       compare_valid_first;
  logic       compare_expect_first;
  logic       compare_valid_second;
  logic       compare_expect_second;

  // Walk the elements up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_up      = (element != 3'd3) && (element != 3'd4);
  assign next_element_up = (element != 3'd2) && (element != 3'd3);
  assign two_operations  = (element != 3'd0) && (element != 3'd5);
  assign operation_write = phase || (element == 3'd0);
  assign address_last    = element_up ? (address == 10'd1) : (address == 10'd0);
  assign address_step    = !two_operations || phase;
  assign element_end     = address_step && address_last;

  // Step the full-period sequence and its inverse
  assign address_forward  = {address[0] ^ address[3] ^ (address[9:1] == 9'd0), address[9:1]};
  assign address_backward = {address[8:0], address[9] ^ address[2] ^ (address[8:0] == 9'd0)};

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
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
        state_next = FINISHED;
      end
      FINISHED: begin
        if (!start) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // State and enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      bist_en  <= 1'b0;
      bist_men <= 1'b0;
    end else begin
      state    <= state_next;
      bist_en  <= (state_next == SETUP) || (state_next == RUN) || (state_next == CLOSE);
      bist_men <= (state_next == RUN);
    end
  end

  // Element, phase and address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      phase   <= 1'b0;
      address <= 10'd0;
    end else if (state == IDLE) begin
      element <= 3'd0;
      phase   <= 1'b0;
      address <= 10'd0;
    end else if (state == RUN) begin
      if (!address_step) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (element_end) begin
          element <= element + 3'd1;
          address <= next_element_up ? 10'd0 : 10'd1;
        end else if (element_up) begin
          address <= address_forward;
        end else begin
          address <= address_backward;
        end
      end
    end
  end

  // Drive the banks
  assign bist_addr = address;
  assign bist_wen  = (state == RUN) && operation_write;
  assign bist_ren  = (state == RUN) && !operation_write;
  assign bist_din  = {64{element[0]}};

  // Delay the expected value to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid_first   <= 1'b0;
      compare_expect_first  <= 1'b0;
      compare_valid_second  <= 1'b0;
      compare_expect_second <= 1'b0;
    end else begin
      compare_valid_first   <= bist_ren;
      compare_expect_first  <= !element[0];
      compare_valid_second  <= compare_valid_first;
      compare_expect_second <= compare_expect_first;
    end
  end

  // Compare each bank with the solid background
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 4'd0;
    end else if (state == IDLE) begin
      fail <= 4'd0;
    end else if (compare_valid_second) begin
      for (int j = 0; j < 4; j++) begin
        if (compare_expect_second ? !(&read_data[j]) : (|read_data[j])) begin
          fail[j] <= 1'b1;
        end
      end
    end
  end

  assign done = (state == FINISHED);

endmodule
