// Predictor and binarizer

module predictor (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               restart,
  input  logic                               beat_valid,
  input  logic [1:0]                         beat_index,
  input  logic [63:0]                        beat_data,
  input  logic [15:0]                        beat_above,
  input  logic                               column_azimuth_zero,
  input  logic                               column_temporal,
  input  logic [2:0]                         column_fraction,
  input  logic [16:0]                        column_offset,
  input  logic [3:0][63:0]                   first_word,
  input  logic [3:0][63:0]                   second_word,
  output logic [15:0]                        left_select,
  input  logic [15:0]                        left,
  output logic                               column_done,
  output logic [lfc_pkg::LANES-1:0]          bin_valid,
  output logic [lfc_pkg::LANES-1:0]          bin_value,
  output logic [lfc_pkg::LANES-1:0][2:0]     bin_context,
  output logic [lfc_pkg::LANES-1:0][2:0]     bin_channel,
  output logic [lfc_pkg::LANES-1:0]          bin_last,
  output logic [lfc_pkg::LANES-1:0]          context_clear,
  output logic                               raw_valid,
  output logic [4:0]                         raw_count,
  output logic [17:0]                        raw_bits,
  output logic                               busy
);

  localparam int LANES = lfc_pkg::LANES;

  // Pixel k of a beat enters 4 * (k / LANES) + k mod LANES cycles after the beat, so each lane gets a slot of four cycles
  localparam int LAST_PIXEL = 4 * (3 / LANES) + 3 % LANES;

  function automatic int pixel_offset(input int k);
    return 4 * (k / LANES) + k % LANES;
  endfunction

  function automatic logic on_lane(input logic [3:0] c, input int lane);
    return c % 4'(LANES) == 4'(lane);
  endfunction

  function automatic logic [2:0] lane_slot(input logic [3:0] c);
    return 3'(c / 4'(LANES));
  endfunction

  function automatic logic [15:0] magnitude_of(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  logic [LAST_PIXEL:1] beat_age;
  logic [1:0]          held_index;
  logic                held_azimuth_zero;
  logic [LAST_PIXEL:1] age_next;
  logic                aged_next;
  logic [1:0]          number_next;
  logic [1:0]          index_next;
  logic [3:0]          channel_next;
  logic                aged;
  logic [3:0]          pixel_select;
  logic [15:0]         channel_select;
  logic                azimuth_zero;
  logic                pixel_valid;
  logic [3:0]          channel;
  logic [15:0]         value;
  logic [15:0]         above;
  logic [15:0]         above_term;
  logic [15:0]         left_term;
  logic [15:0]         near_above;
  logic [15:0]         near_left;
  logic [16:0]         twice_value;
  logic [16:0]         spatial_sum;
  logic [16:0]         spatial_carry;

  logic                r1_valid;
  logic [3:0]          r1_channel;
  logic                r1_temporal;
  logic                r1_azimuth_zero;
  logic [15:0]         r1_value;
  logic [15:0]         r1_spatial_sum;
  logic [15:0]         r1_spatial_carry;
  logic                r1_spatial_round;
  logic [15:0]         spatial_residual;
  logic [16:0]         r1_offset;
  logic [15:0]         r1_select;
  logic [2:0]          r1_fraction;
  logic [15:0]         first_range;
  logic [15:0]         second_range;
  logic [15:0]         fraction_term0;
  logic [15:0]         fraction_term1;
  logic [15:0]         fraction_term2;
  logic [18:0]         interpolated;

  logic                r2_valid;
  logic [3:0]          r2_channel;
  logic                r2_temporal;
  logic                r2_azimuth_zero;
  logic                r2_spatial_negative;
  logic [15:0]         r2_spatial_magnitude;
  logic [15:0]         r2_value;
  logic [15:0]         r2_value_less_offset;
  logic [16:0]         r2_offset;
  logic [15:0]         r2_interpolated;
  logic [17:0]         temporal_sum;
  logic [15:0]         temporal_residual;
  logic [15:0]         temporal_magnitude;
  logic                choice;
  logic                history_choice;
  logic                history_nonzero;
  logic                history_large;

  logic                r3_valid;
  logic [3:0]          r3_channel;
  logic                r3_temporal;
  logic                r3_azimuth_zero;
  logic                r3_choice;
  logic                r3_sign;
  logic [15:0]         r3_magnitude;
  logic                r3_history_nonzero;
  logic                r3_history_large;
  logic                nonzero;
  logic                large_magnitude;
  logic [15:0]         magnitude_less_one;

  logic                r4_valid;
  logic [3:0]          r4_channel;
  logic                r4_nonzero;
  logic                r4_sign;
  logic                r4_large;
  logic [14:0]         r4_m;
  logic                r4_history_large;
  logic [3:0]          leading_one;
  logic [3:0]          prefix;
  logic [14:0]         below_leading;

  logic                r5_valid;
  logic [3:0]          r5_channel;
  logic                r5_nonzero;
  logic                r5_large;
  logic                r5_history_large;

  logic [15:0]         last_choice;
  logic [15:0]         last_nonzero;
  logic [15:0]         last_large;

  // Pixel sequence of the beat in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_age          <= '0;
      held_index        <= 2'd0;
      held_azimuth_zero <= 1'b0;
    end else if (restart) begin
      beat_age          <= '0;
      held_index        <= 2'd0;
      held_azimuth_zero <= 1'b0;
    end else begin
      beat_age <= {beat_age[LAST_PIXEL-1:1], beat_valid};
      if (beat_valid) begin
        held_index        <= beat_index;
        held_azimuth_zero <= column_azimuth_zero;
      end
    end
  end

  // Number the pixel of the next cycle and register it with one-hot selects, so that the
  // pixel and neighbour multiplexers hang on registers. A pixel after the first of its beat
  // comes from beat_age, a first pixel with beat_valid, and the two never meet.
  always_comb begin
    age_next    = {beat_age[LAST_PIXEL-1:1], beat_valid};
    aged_next   = 1'b0;
    number_next = 2'd0;
    for (int k = 1; k < 4; k++) begin
      if (age_next[pixel_offset(k)]) begin
        aged_next   = 1'b1;
        number_next = 2'(k);
      end
    end
  end

  assign index_next   = beat_valid ? beat_index : held_index;
  assign channel_next = aged_next ? {index_next, number_next} : {beat_index, 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aged           <= 1'b0;
      channel        <= 4'd0;
      pixel_select   <= 4'd1;
      channel_select <= 16'd1;
    end else begin
      aged           <= aged_next && !restart;
      channel        <= channel_next;
      pixel_select   <= 4'd1 << channel_next[1:0];
      channel_select <= 16'd1 << channel_next;
    end
  end

  assign pixel_valid  = beat_valid || aged;
  assign azimuth_zero = aged ? held_azimuth_zero : column_azimuth_zero;
  assign left_select  = channel_select;

  // Mark the cycle of pixel 15 from a register, since it moves the whole write-back buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_done <= 1'b0;
    end else begin
      column_done <= beat_age[LAST_PIXEL - 1] && held_index == 2'd3 && !restart;
    end
  end

  // Select the pixel and its neighbours
  always_comb begin
    value = 16'd0;
    above = pixel_select[0] ? beat_above : 16'd0;
    for (int k = 0; k < 4; k++) begin
      if (pixel_select[k]) begin
        value = value | beat_data[16 * k +: 16];
      end
    end
    for (int k = 1; k < 4; k++) begin
      if (pixel_select[k]) begin
        above = above | beat_data[16 * (k - 1) +: 16];
      end
    end
  end

  assign above_term = channel_select[0] ? 16'd0 : above;
  assign left_term  = azimuth_zero ? 16'd0 : left;

  // Spatial residual x - ((above + left) >> 1), kept in carry-save form until stage 1
  // A missing neighbour is replaced by the other one, so the one formula covers every case.
  // With n0 and n1 the two neighbours, 2x - n0 - n1 is summed without carries, and the
  // residual is half of it plus the rounding bit n0[0] ^ n1[0].
  assign near_above    = channel_select[0] ? left_term : above;
  assign near_left     = azimuth_zero ? above_term : left;
  assign twice_value   = {value, 1'b0};
  assign spatial_sum   = twice_value ^ {1'b1, ~near_above} ^ {1'b1, ~near_left};
  assign spatial_carry = (twice_value & {1'b1, ~near_above}) | (twice_value & {1'b1, ~near_left}) | ({1'b1, ~near_above} & {1'b1, ~near_left});

  // Stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid             <= 1'b0;
      r1_channel           <= 4'd0;
      r1_temporal          <= 1'b0;
      r1_azimuth_zero      <= 1'b0;
      r1_value             <= 16'd0;
      r1_spatial_sum       <= 16'd0;
      r1_spatial_carry     <= 16'd0;
      r1_spatial_round     <= 1'b0;
      r1_offset            <= 17'd0;
      r1_select            <= 16'd0;
      r1_fraction          <= 3'd0;
    end else begin
      r1_valid             <= pixel_valid && !restart;
      r1_channel           <= channel;
      r1_temporal          <= column_temporal;
      r1_azimuth_zero      <= azimuth_zero;
      r1_value             <= value;
      r1_spatial_sum       <= spatial_sum[16:1];
      r1_spatial_carry     <= spatial_carry[15:0];
      r1_spatial_round     <= near_above[0] ^ near_left[0];
      r1_offset            <= column_offset;
      r1_select            <= {15'd0, column_temporal} << channel;
      r1_fraction          <= column_fraction;
    end
  end

  // Resolve the spatial residual
  assign spatial_residual = r1_spatial_sum + r1_spatial_carry + (r1_spatial_round ? 16'd2 : 16'd1);

  // Select the pixel's two stored ranges one-hot, with no select at all while the temporal
  // predictor is off, since the banks hold no valid data until the history is built
  always_comb begin
    first_range  = 16'd0;
    second_range = 16'd0;
    for (int c = 0; c < 16; c++) begin
      if (r1_select[c]) begin
        first_range  = first_range | first_word[c / 4][16 * (c % 4) +: 16];
        second_range = second_range | second_word[c / 4][16 * (c % 4) +: 16];
      end
    end
  end

  // Interpolate as P0 plus 2^b times P1 or P0 for each fraction bit b, which equals
  // (8 - f) * P0 + f * P1 and needs only a four-term sum
  assign fraction_term0 = r1_fraction[0] ? second_range : first_range;
  assign fraction_term1 = r1_fraction[1] ? second_range : first_range;
  assign fraction_term2 = r1_fraction[2] ? second_range : first_range;
  assign interpolated   = {3'd0, first_range} + {3'd0, fraction_term0} + {2'd0, fraction_term1, 1'b0} + {1'b0, fraction_term2, 2'b0};

  // Stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid             <= 1'b0;
      r2_channel           <= 4'd0;
      r2_temporal          <= 1'b0;
      r2_azimuth_zero      <= 1'b0;
      r2_spatial_negative  <= 1'b0;
      r2_spatial_magnitude <= 16'd0;
      r2_value             <= 16'd0;
      r2_value_less_offset <= 16'd0;
      r2_offset            <= 17'd0;
      r2_interpolated      <= 16'd0;
    end else begin
      r2_valid             <= r1_valid && !restart;
      r2_channel           <= r1_channel;
      r2_temporal          <= r1_temporal;
      r2_azimuth_zero      <= r1_azimuth_zero;
      r2_spatial_negative  <= spatial_residual[15];
      r2_spatial_magnitude <= magnitude_of(spatial_residual);
      r2_value             <= r1_value;
      r2_value_less_offset <= r1_value - r1_offset[15:0];
      r2_offset            <= r1_offset;
      r2_interpolated      <= interpolated[18:3];
    end
  end

  // Limit the prediction to 0 and 65535; the residual is x, x + 1 or x - o - interpolated, decided beside the subtraction
  assign temporal_sum = {2'b00, r2_interpolated} + {r2_offset[16], r2_offset};

  always_comb begin
    if (temporal_sum[17]) begin
      temporal_residual = r2_value;
    end else if (temporal_sum[16]) begin
      temporal_residual = r2_value + 16'd1;
    end else begin
      temporal_residual = r2_value_less_offset - r2_interpolated;
    end
  end

  // Choose the smaller residual; ties go to spatial
  assign temporal_magnitude = magnitude_of(temporal_residual);
  assign choice             = r2_temporal && temporal_magnitude < r2_spatial_magnitude;

  // Read the history bits of the previous column, none at azimuth 0
  assign history_choice  = last_choice[r2_channel] && !r2_azimuth_zero;
  assign history_nonzero = last_nonzero[r2_channel] && !r2_azimuth_zero;
  assign history_large   = last_large[r2_channel] && !r2_azimuth_zero;

  // Stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid           <= 1'b0;
      r3_channel         <= 4'd0;
      r3_temporal        <= 1'b0;
      r3_azimuth_zero    <= 1'b0;
      r3_choice          <= 1'b0;
      r3_sign            <= 1'b0;
      r3_magnitude       <= 16'd0;
      r3_history_nonzero <= 1'b0;
      r3_history_large   <= 1'b0;
    end else begin
      r3_valid           <= r2_valid && !restart;
      r3_channel         <= r2_channel;
      r3_temporal        <= r2_temporal;
      r3_azimuth_zero    <= r2_azimuth_zero;
      r3_choice          <= choice;
      r3_sign            <= choice ? temporal_residual[15] : r2_spatial_negative;
      r3_magnitude       <= choice ? temporal_magnitude : r2_spatial_magnitude;
      r3_history_nonzero <= history_nonzero;
      r3_history_large   <= history_large;
    end
  end

  // Classify the residual
  assign nonzero            = r3_magnitude != 16'd0;
  assign large_magnitude    = r3_magnitude > 16'd16;
  assign magnitude_less_one = r3_magnitude - 16'd1;

  // Keep this column's bins as the next column's history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_choice  <= 16'd0;
      last_nonzero <= 16'd0;
      last_large   <= 16'd0;
    end else if (r3_valid) begin
      last_choice[r3_channel]  <= r3_choice;
      last_nonzero[r3_channel] <= nonzero;
      last_large[r3_channel]   <= nonzero && large_magnitude;
    end
  end

  // Stage 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r4_valid         <= 1'b0;
      r4_channel       <= 4'd0;
      r4_nonzero       <= 1'b0;
      r4_sign          <= 1'b0;
      r4_large         <= 1'b0;
      r4_m             <= 15'd0;
      r4_history_large <= 1'b0;
    end else begin
      r4_valid         <= r3_valid && !restart;
      r4_channel       <= r3_channel;
      r4_nonzero       <= nonzero;
      r4_sign          <= r3_sign;
      r4_large         <= large_magnitude;
      r4_m             <= magnitude_less_one[14:0];
      r4_history_large <= r3_history_large;
    end
  end

  // Find the leading one of m for the raw bits
  always_comb begin
    leading_one = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (r4_m[b]) begin
        leading_one = 4'(b);
      end
    end
  end

  assign prefix        = leading_one - 4'd4;
  assign below_leading = r4_m & ~(15'd1 << leading_one);

  // Raw bits: none for r = 0, m[3:0] when small, else n - 5 and the bits below the leading one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_count <= 5'd0;
      raw_bits  <= 18'd0;
    end else begin
      raw_valid <= r4_valid && !restart;
      if (!r4_nonzero) begin
        raw_count <= 5'd0;
        raw_bits  <= 18'd0;
      end else if (!r4_large) begin
        raw_count <= 5'd4;
        raw_bits  <= {14'd0, r4_m[3:0]};
      end else begin
        raw_count <= 5'(leading_one) + 5'd4;
        raw_bits  <= (18'(prefix) << leading_one) | 18'(below_leading);
      end
    end
  end

  // Stage 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r5_valid         <= 1'b0;
      r5_channel       <= 4'd0;
      r5_nonzero       <= 1'b0;
      r5_large         <= 1'b0;
      r5_history_large <= 1'b0;
    end else begin
      r5_valid         <= r4_valid && !restart;
      r5_channel       <= r4_channel;
      r5_nonzero       <= r4_nonzero;
      r5_large         <= r4_large;
      r5_history_large <= r4_history_large;
    end
  end

  // Lane slots: choice from stage 2, nonzero from stage 3, sign from stage 4, large from stage 5
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_valid[lane]     <= 1'b0;
        bin_value[lane]     <= 1'b0;
        bin_context[lane]   <= 3'd0;
        bin_channel[lane]   <= 3'd0;
        bin_last[lane]      <= 1'b0;
        context_clear[lane] <= 1'b0;
      end else begin
        bin_valid[lane]     <= 1'b0;
        bin_value[lane]     <= 1'b0;
        bin_context[lane]   <= 3'd0;
        bin_channel[lane]   <= 3'd0;
        bin_last[lane]      <= 1'b0;
        context_clear[lane] <= 1'b0;
        if (r2_valid && r2_temporal && on_lane(r2_channel, lane)) begin
          bin_valid[lane]     <= !restart;
          bin_value[lane]     <= choice;
          bin_context[lane]   <= {2'b00, history_choice};
          bin_channel[lane]   <= lane_slot(r2_channel);
          context_clear[lane] <= r2_azimuth_zero && r2_channel < 4'(LANES);
        end
        if (r3_valid && on_lane(r3_channel, lane)) begin
          bin_valid[lane]     <= !restart;
          bin_value[lane]     <= nonzero;
          bin_context[lane]   <= {2'b01, r3_history_nonzero};
          bin_channel[lane]   <= lane_slot(r3_channel);
          bin_last[lane]      <= r3_channel >= 4'(16 - LANES) && !nonzero;
          context_clear[lane] <= r3_azimuth_zero && r3_channel < 4'(LANES) && !r3_temporal;
        end
        if (r4_valid && r4_nonzero && on_lane(r4_channel, lane)) begin
          bin_valid[lane]     <= !restart;
          bin_value[lane]     <= r4_sign;
          bin_context[lane]   <= 3'd4;
          bin_channel[lane]   <= lane_slot(r4_channel);
        end
        if (r5_valid && r5_nonzero && on_lane(r5_channel, lane)) begin
          bin_valid[lane]     <= !restart;
          bin_value[lane]     <= r5_large;
          bin_context[lane]   <= 3'd5 + {2'b00, r5_history_large};
          bin_channel[lane]   <= lane_slot(r5_channel);
          bin_last[lane]      <= r5_channel >= 4'(16 - LANES);
        end
      end
    end

    // A lane never gets two bins in one cycle
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ($countones({r2_valid && r2_temporal && on_lane(r2_channel, lane),
                            r3_valid && on_lane(r3_channel, lane),
                            r4_valid && r4_nonzero && on_lane(r4_channel, lane),
                            r5_valid && r5_nonzero && on_lane(r5_channel, lane)}) <= 1);
      end
    end
  end

  assign busy = (|beat_age) || r1_valid || r2_valid || r3_valid || r4_valid || r5_valid || raw_valid || (|bin_valid);

endmodule
