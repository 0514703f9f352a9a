// Pixel input

module pixel_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [63:0]  pix_data,
  input  logic         pix_first,
  output logic         mot_req_valid,
  input  logic         mot_req_ready,
  output logic [9:0]   mot_req_azimuth,
  output logic [1:0]   mot_req_rev,
  output logic         mot_req_word,
  input  logic         mot_ans_valid,
  input  logic [6:0]   mot_ans_shift,
  input  logic [16:0]  mot_ans_offset,
  input  logic         mot_ans_enable,
  input  logic         hold,
  input  logic         temporal_off,
  input  logic         column_credit,
  input  logic         bank_ready,
  output logic         answer_valid,
  output logic         answer_temporal,
  output logic [9:0]   answer_index,
  output logic         beat_valid,
  output logic [1:0]   beat_index,
  output logic [63:0]  beat_data,
  output logic [15:0]  beat_above,
  output logic         column_start,
  output logic [9:0]   column_azimuth,
  output logic         column_azimuth_zero,
  output logic         column_temporal,
  output logic [2:0]   column_fraction,
  output logic [16:0]  column_offset,
  output logic [255:0] column_pixels,
  output logic         in_column,
  output logic         waiting_first
);

  localparam int BEAT_CYCLES = 16 / lfc_pkg::LANES;
  localparam logic [2:0] PACE_RELOAD = 3'(BEAT_CYCLES - 3);
  localparam logic [10:0] TEMPORAL_START = 11'd1028;

  logic         ready_q;
  logic         offered;
  logic         valid_q;
  logic         first_q;
  logic [63:0]  data_q;
  logic [2:0]   pace;
  logic         transfer;
  logic [1:0]   beat_count;
  logic         expect_start;
  logic         drop;
  logic         resync;
  logic         start;
  logic         column_gate;
  logic         gate_valid;
  logic         gate_temporal;
  logic [63:0]  column_beat [3];

  logic [9:0]   next_azimuth;
  logic [11:0]  next_column;
  logic         next_word;
  logic         next_valid;
  logic         next_temporal;
  logic [2:0]   next_fraction;
  logic [16:0]  next_offset;
  logic [10:0]  column_count;
  logic         request_due;

  logic [9:0]   start_azimuth;
  logic [9:0]   following_azimuth;
  logic [11:0]  following_column;
  logic         following_word;

  logic [9:0]   azimuth_q;
  logic         temporal_q;

  logic         answer_q;
  logic [6:0]   shift_q;
  logic [16:0]  offset_q;
  logic         enable_q;
  logic [12:0]  position;

  logic         request_taken;
  logic         unanswered_start;
  logic [1:0]   answers_owed;
  logic [1:0]   answers_owed_next;
  logic [1:0]   answers_stale;

  // Port registers, loaded only in a cycle that offers ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offered <= 1'b0;
      first_q <= 1'b0;
      data_q  <= '0;
    end else begin
      valid_q <= pix_valid;
      offered <= ready_q;
      if (ready_q) begin
        first_q <= pix_first;
        data_q  <= pix_data;
      end
    end
  end

  assign transfer = valid_q && offered;

  // Classify the beat against the framing
  assign expect_start = waiting_first || (beat_count == 2'd0);
  assign drop         = transfer && (waiting_first ? !first_q : (beat_count == 2'd0 && next_azimuth == 10'd0 && !first_q));
  assign resync       = transfer && !waiting_first && beat_count == 2'd0 && next_azimuth != 10'd0 && first_q;
  assign start        = transfer && expect_start && !drop;

  // Name the column that starts and the one after it
  // The motion word changes every 1,024 columns counted since the restart, whatever the azimuth,
  // so that a resynchronization never takes a partition past the two words that the top holds.
  assign start_azimuth     = resync ? 10'd0 : next_azimuth;
  assign following_azimuth = start_azimuth + 10'd1;
  assign following_column  = next_column + 12'd1;
  assign following_word    = next_word || next_column[9:0] == 10'd1023;

  // Framing and column counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_first   <= 1'b1;
      beat_count      <= 2'd0;
      next_azimuth    <= 10'd0;
      next_column     <= 12'd0;
      next_word       <= 1'b0;
      column_count    <= 11'd0;
      azimuth_q       <= 10'd0;
    end else if (restart) begin
      waiting_first   <= 1'b1;
      beat_count      <= 2'd0;
      next_azimuth    <= 10'd0;
      next_column     <= 12'd0;
      next_word       <= 1'b0;
      column_count    <= 11'd0;
      azimuth_q       <= 10'd0;
    end else if (drop) begin
      waiting_first <= 1'b1;
      column_count  <= 11'd0;
    end else if (transfer) begin
      beat_count <= beat_count + 2'd1;
      if (start) begin
        waiting_first   <= 1'b0;
        next_azimuth    <= following_azimuth;
        next_column     <= following_column;
        next_word       <= following_word;
        azimuth_q       <= start_azimuth;
        if (resync) begin
          column_count <= 11'd1;
        end else if (column_count != TEMPORAL_START) begin
          column_count <= column_count + 11'd1;
        end
      end
    end
  end

  // Keep beats 0 to 2 of the column; beat 3 stays in the port register until the column moves on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_beat[0] <= '0;
      column_beat[1] <= '0;
      column_beat[2] <= '0;
    end else if (beat_valid && beat_index != 2'd3) begin
      column_beat[beat_index] <= data_q;
    end
  end

  // Request the motion values of the next column as soon as this one starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_due     <= 1'b1;
      mot_req_valid   <= 1'b0;
      mot_req_azimuth <= 10'd0;
      mot_req_rev     <= 2'd0;
      mot_req_word    <= 1'b0;
    end else if (restart) begin
      request_due     <= 1'b1;
      mot_req_valid   <= 1'b0;
      mot_req_azimuth <= 10'd0;
      mot_req_rev     <= 2'd0;
      mot_req_word    <= 1'b0;
    end else if (start) begin
      mot_req_valid   <= 1'b1;
      mot_req_azimuth <= following_azimuth;
      mot_req_rev     <= following_column[11:10];
      mot_req_word    <= following_word;
    end else if (request_due) begin
      request_due     <= 1'b0;
      mot_req_valid   <= 1'b1;
      mot_req_azimuth <= next_azimuth;
      mot_req_rev     <= next_column[11:10];
      mot_req_word    <= next_word;
    end else if (mot_req_ready) begin
      mot_req_valid <= 1'b0;
    end
  end

  // Answer port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_q <= 1'b0;
      shift_q  <= 7'd0;
      offset_q <= 17'd0;
      enable_q <= 1'b0;
    end else begin
      answer_q <= mot_ans_valid;
      shift_q  <= mot_ans_shift;
      offset_q <= mot_ans_offset;
      enable_q <= mot_ans_enable;
    end
  end

  // Reference position 8a + s of the requested column
  assign position        = {mot_req_azimuth, 3'd0} + {{6{shift_q[6]}}, shift_q};
  assign answer_valid    = answer_q && !restart && answers_stale == 2'd0;
  assign answer_index    = position[12:3];
  assign answer_temporal = enable_q && !temporal_off && column_count == TEMPORAL_START;

  // Hold the answer until its column starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid    <= 1'b0;
      next_temporal <= 1'b0;
      next_fraction <= 3'd0;
      next_offset   <= 17'd0;
    end else if (restart) begin
      next_valid    <= 1'b0;
      next_temporal <= 1'b0;
      next_fraction <= 3'd0;
      next_offset   <= 17'd0;
    end else if (answer_valid) begin
      next_valid    <= 1'b1;
      next_temporal <= answer_temporal;
      next_fraction <= position[2:0];
      next_offset   <= offset_q;
    end else if (start) begin
      next_valid <= 1'b0;
    end else if (drop) begin
      next_temporal <= 1'b0;
    end
  end

  // Let one of the first 1,024 columns start before its answer, which it cannot use, so that
  // beats flow from the first cycles after a reset; the answer still on its way is then dropped.
  assign request_taken     = mot_req_valid && mot_req_ready;
  assign unanswered_start  = start && !next_valid && !answer_valid;
  assign answers_owed_next = answers_owed + 2'(request_taken) - 2'(answer_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answers_owed  <= 2'd0;
      answers_stale <= 2'd0;
    end else if (restart) begin
      answers_owed  <= 2'd0;
      answers_stale <= 2'd0;
    end else begin
      answers_owed <= answers_owed_next;
      if (unanswered_start) begin
        answers_stale <= answers_owed_next;
      end else if (answer_q && answers_stale != 2'd0) begin
        answers_stale <= answers_stale - 2'd1;
      end
    end
  end

  // Pace the beats and gate each column start, taking an answer in the cycle it arrives
  // The BIST hold closes the port at any beat, so a column cut by it is never finished.
  assign gate_valid    = next_valid || answer_valid || !next_word;
  assign gate_temporal = answer_valid ? answer_temporal : next_valid && next_temporal;
  assign column_gate   = gate_valid && (!gate_temporal || bank_ready) && column_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pace    <= 3'd0;
    end else if (restart) begin
      ready_q <= 1'b0;
      pace    <= 3'd0;
    end else begin
      ready_q <= !ready_q && !transfer && !hold && pace == 3'd0 && (!expect_start || column_gate);
      if (transfer) begin
        pace <= PACE_RELOAD;
      end else if (pace != 3'd0) begin
        pace <= pace - 3'd1;
      end
    end
  end

  assign pix_ready = ready_q;

  // Take the column values in every cycle that offers a first beat; they are stable while offered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      temporal_q      <= 1'b0;
      column_fraction <= 3'd0;
      column_offset   <= 17'd0;
    end else if (restart) begin
      temporal_q      <= 1'b0;
      column_fraction <= 3'd0;
      column_offset   <= 17'd0;
    end else if (ready_q && expect_start) begin
      temporal_q      <= next_temporal;
      column_fraction <= next_fraction;
      column_offset   <= next_offset;
    end else if (resync) begin
      temporal_q <= 1'b0;
    end
  end

  // Beat and column outputs; a first beat shows its own column at once
  // The azimuth 0 flag is taken from registers alone and holds for a taken beat, since a beat
  // 0 with pixK_first high always starts azimuth 0.
  assign beat_valid          = transfer && !drop;
  assign beat_index          = beat_count;
  assign beat_data           = data_q;
  assign beat_above          = (beat_count == 2'd3) ? column_beat[2][63:48] : (beat_count == 2'd2) ? column_beat[1][63:48] : column_beat[0][63:48];
  assign column_start        = start;
  assign column_azimuth      = start ? start_azimuth : azimuth_q;
  assign column_azimuth_zero = (beat_count == 2'd0) ? (first_q || next_azimuth == 10'd0) : (azimuth_q == 10'd0);
  assign column_temporal     = temporal_q && !resync;
  assign column_pixels       = {data_q, column_beat[2], column_beat[1], column_beat[0]};
  assign in_column           = beat_count != 2'd0;

endmodule
