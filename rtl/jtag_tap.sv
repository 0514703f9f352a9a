// JTAG test access port

module jtag_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        test_mode,

  // BIST controller link
  output logic        mbist_request,
  input  logic        mbist_acknowledge,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [18:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  INSTRUCTION_IDCODE       = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_MBIST_START  = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE             = 32'h14C46001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic        tap_rst_n;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        start_update;
  logic        release_wait;
  logic        status_valid;
  logic        acknowledge_tck;
  logic [20:0] status_tck;
  logic [20:0] status_view;
  logic [19:0] status_previous;

  // TAP reset
  lfc_reset_sync u_tap_reset (
    .clk       (jtag_tck),
    .rst_n_in  (jtag_trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // Controller state
  always_comb begin
    state_next = TEST_LOGIC_RESET;
    case (state)
      TEST_LOGIC_RESET: begin
        if (jtag_tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      RUN_TEST_IDLE: begin
        if (jtag_tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_DR: begin
        if (jtag_tms) begin
          state_next = SELECT_IR;
        end else begin
          state_next = CAPTURE_DR;
        end
      end
      CAPTURE_DR: begin
        if (jtag_tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      SHIFT_DR: begin
        if (jtag_tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      EXIT1_DR: begin
        if (jtag_tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      PAUSE_DR: begin
        if (jtag_tms) begin
          state_next = EXIT2_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      EXIT2_DR: begin
        if (jtag_tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      UPDATE_DR: begin
        if (jtag_tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_IR: begin
        if (jtag_tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = CAPTURE_IR;
        end
      end
      CAPTURE_IR: begin
        if (jtag_tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      SHIFT_IR: begin
        if (jtag_tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      EXIT1_IR: begin
        if (jtag_tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      PAUSE_IR: begin
        if (jtag_tms) begin
          state_next = EXIT2_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      EXIT2_IR: begin
        if (jtag_tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      UPDATE_IR: begin
        if (jtag_tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      default: begin
        state_next = TEST_LOGIC_RESET;
      end
    endcase
  end

  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction_shift <= INSTRUCTION_IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge, as IEEE 1149.1 asks of every update stage, so
  // that it holds with TCK stopped low in any state
  always_ff @(negedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Status seen from the TAP
  lfc_sync #(
    .WIDTH (22)
  ) u_status_sync (
    .clk   (jtag_tck),
    .rst_n (tap_rst_n),
    .d     ({mbist_acknowledge, mbist_running, mbist_done, mbist_fail}),
    .q     ({acknowledge_tck, status_tck})
  );

  // Fail bits change only while running is high and done rises a core cycle after the last of
  // them, so a sample that has done also has settled fail bits. A core reset clears done and the
  // fail bits at once, asynchronously, so the sample taken at that edge can have done with some
  // fail bits cleared; the next sample, a TCK cycle later, has done clear. The view therefore
  // gives the previous sample's done and fail bits, and done only when the current sample has it
  // too, so that done is never seen with a mixture of fail bits.
  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      status_previous <= 20'd0;
    end else begin
      status_previous <= status_tck[19:0];
    end
  end

  assign status_view = status_valid ?
    {status_tck[20], status_previous[19] & status_tck[19], status_previous[18:0]} : 21'd0;

  // Data registers
  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:       data_shift <= IDCODE_VALUE;
        INSTRUCTION_MBIST_STATUS: data_shift <= {11'd0, status_view};
        default:                  data_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:       data_shift <= {jtag_tdi, data_shift[31:1]};
        INSTRUCTION_MBIST_STATUS: data_shift <= {11'd0, jtag_tdi, data_shift[20:1]};
        default:                  data_shift <= {31'd0, jtag_tdi};
      endcase
    end
  end

  assign start_update = (state == UPDATE_DR) && (instruction == INSTRUCTION_MBIST_START) && data_shift[0];

  // Hand the request over and mark the status view valid once the handshake is closed. The
  // request is the update stage of MBIST_START, so it rises on the falling edge in Update-DR.
  always_ff @(negedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      mbist_request <= 1'b0;
      release_wait  <= 1'b0;
      status_valid  <= 1'b0;
    end else if (start_update && !mbist_request && !release_wait) begin
      mbist_request <= 1'b1;
      status_valid  <= 1'b0;
    end else if (mbist_request && acknowledge_tck) begin
      mbist_request <= 1'b0;
      release_wait  <= 1'b1;
    end else if (release_wait && !acknowledge_tck) begin
      release_wait <= 1'b0;
      status_valid <= 1'b1;
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= data_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
