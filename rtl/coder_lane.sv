// Coder lane

module coder_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               bin_valid,
  input  logic               bin_value,
  input  logic [2:0]         bin_context,
  input  logic [2:0]         bin_channel,
  input  logic               bin_last,
  input  logic               context_clear,
  output lfc_pkg::lane_code_t code
);

  localparam int CHANNELS = 16 / lfc_pkg::LANES;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int CODE_BITS = lfc_pkg::CODE_BITS;

  // The code register holds the bits shifted out before the last bin, at most 7 a bin
  localparam int HELD_BITS = CODE_BITS - 9;
  localparam int OUTSTANDING = $clog2(HELD_BITS + 1);

  // Context states, indexed by channel and context so that a read is a plain multiplexer
  logic [CHANNELS-1:0][6:0]      state_written;
  logic [CHANNELS-1:0][6:0]      state_mps;
  logic [CHANNELS-1:0][6:0][8:0] state_probability;

  // Interval stage
  logic       interval_valid;
  logic       interval_last;
  logic       interval_value;
  logic       interval_mps;
  logic [8:0] interval_probability;
  logic [CHANNEL_BITS-1:0] interval_channel;
  logic [2:0] interval_context;
  logic [8:0] range;

  // Low stage
  logic           low_valid;
  logic           low_last;
  logic [8:0]     low_addend;
  logic [2:0]     low_shift;
  logic [8:0]     low;
  logic [HELD_BITS-1:0] held;
  logic [7:0]     held_length;

  // Read the context of the arriving bin
  logic [CHANNEL_BITS-1:0] read_channel;
  logic       read_mps;
  logic [8:0] read_probability;

  assign read_channel = bin_channel[CHANNEL_BITS-1:0];

  // A clear or a context never written since reads as mps 0, p 256
  always_comb begin
    if (context_clear || !state_written[read_channel][bin_context]) begin
      read_mps = 1'b0;
      read_probability = 9'd256;
    end else begin
      read_mps = state_mps[read_channel][bin_context];
      read_probability = state_probability[read_channel][bin_context];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_valid <= 1'b0;
      interval_last <= 1'b0;
      interval_value <= 1'b0;
      interval_mps <= 1'b0;
      interval_probability <= 9'd256;
      interval_channel <= '0;
      interval_context <= '0;
    end else begin
      interval_valid <= bin_valid && !restart;
      if (bin_valid) begin
        interval_last <= bin_last;
        interval_value <= bin_value;
        interval_mps <= read_mps;
        interval_probability <= read_probability;
        interval_channel <= read_channel;
        interval_context <= bin_context;
      end
    end
  end

  // Adapt the context state of the bin in the interval stage
  logic       adapted_mps;
  logic [8:0] adapted_probability;

  always_comb begin
    adapted_mps = interval_mps;
    if (interval_value == interval_mps) begin
      adapted_probability = interval_probability - (interval_probability >> 4);
    end else if (interval_probability >= 9'd448) begin
      adapted_mps = !interval_mps;
      adapted_probability = interval_probability;
    end else begin
      adapted_probability = interval_probability + 9'((10'd512 - {1'b0, interval_probability}) >> 3);
    end
  end

  // Write back the adapted state; a clear drops the write of the column before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_written <= '0;
      state_mps <= '0;
      state_probability <= '0;
    end else if (restart || (bin_valid && context_clear)) begin
      state_written <= '0;
    end else if (interval_valid) begin
      state_written[interval_channel][interval_context] <= 1'b1;
      state_mps[interval_channel][interval_context] <= adapted_mps;
      state_probability[interval_channel][interval_context] <= adapted_probability;
    end
  end

  // LPS range
  // p stays at 15 or above, so q is at least 3 and the max(1, q) of the coding rule never acts.
  logic [14:0] product;
  logic [7:0]  lps_range;
  logic [8:0]  mps_range;

  assign product = range[8:3] * interval_probability;
  assign lps_range = product[14:7];
  assign mps_range = range - {1'b0, lps_range};

  // Count the shifts that bring the range back to 256 or above
  logic [2:0] lps_shift;

  always_comb begin
    casez (lps_range)
      8'b1???????: lps_shift = 3'd1;
      8'b01??????: lps_shift = 3'd2;
      8'b001?????: lps_shift = 3'd3;
      8'b0001????: lps_shift = 3'd4;
      8'b00001???: lps_shift = 3'd5;
      8'b000001??: lps_shift = 3'd6;
      default:     lps_shift = 3'd7;
    endcase
  end

  // Select the new range
  logic       lps;
  logic [8:0] next_range;
  logic [2:0] next_shift;

  assign lps = interval_value != interval_mps;

  always_comb begin
    if (lps) begin
      next_range = {1'b0, lps_range} << lps_shift;
      next_shift = lps_shift;
    end else if (mps_range[8]) begin
      next_range = mps_range;
      next_shift = 3'd0;
    end else begin
      next_range = {mps_range[7:0], 1'b0};
      next_shift = 3'd1;
    end
  end

  // Restart the range at 510 after the last bin of a column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range <= 9'd510;
    end else if (restart) begin
      range <= 9'd510;
    end else if (interval_valid) begin
      range <= interval_last ? 9'd510 : next_range;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_last <= 1'b0;
      low_addend <= '0;
      low_shift <= '0;
    end else begin
      low_valid <= interval_valid && !restart;
      if (interval_valid) begin
        low_last <= interval_last;
        low_addend <= lps ? mps_range : 9'd0;
        low_shift <= next_shift;
      end
    end
  end

  // Add and shift the low register
  logic [9:0]  low_sum;
  logic [16:0] low_shifted;

  assign low_sum = low + low_addend;
  assign low_shifted = {7'd0, low_sum} << low_shift;

  // Close the column: V = (L + 127) >> 7 takes two more bits, which go below the appended ones
  logic [10:0] close_sum;
  logic [8:0]  out_bits;

  assign close_sum = 11'((18'(low_shifted) + 18'd127) >> 7);
  assign out_bits = low_last ? close_sum[10:2] : {1'b0, low_shifted[16:9]};

  // Take the carry straight from the low register, in parallel with the shift
  // The closing carry is bit s + 2 of close_sum, which is set when the low sum reaches
  // 512 - floor(127 / 2^s).
  logic [6:0] round_up;
  logic       close_carry;
  logic       carry;

  assign round_up = 7'h7f >> low_shift;
  assign close_carry = ({2'd0, low} + {2'd0, low_addend} + {4'd0, round_up}) >= 11'd512;
  assign carry = low_last ? close_carry : low_sum[9];

  // Find the new bits and the carry here, and append them to the held bits in the next stage
  // The final code lies in [L, L + R) with R < 512, so a carry never reaches a bit that was
  // held when the previous carry came. It flips the trailing ones held since then and the zero
  // above them, and a count of those ones replaces a full increment of the held bits.
  logic [6:0]             new_bits;
  logic [6:0]             new_ones;
  logic [2:0]             new_trailing;
  logic [OUTSTANDING-1:0] outstanding;
  logic [OUTSTANDING-1:0] next_outstanding;

  assign new_bits = out_bits[6:0] & ~(7'h7f << low_shift);
  assign new_ones = out_bits[6:0] | (7'h7f << low_shift);

  always_comb begin
    new_trailing = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (!new_ones[i]) begin
        new_trailing = 3'(i);
      end
    end
  end

  always_comb begin
    if (new_trailing != 3'd7) begin
      next_outstanding = OUTSTANDING'(new_trailing);
    end else if (carry) begin
      next_outstanding = OUTSTANDING'(low_shift);
    end else begin
      next_outstanding = outstanding + OUTSTANDING'(low_shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      held_length <= '0;
      outstanding <= '0;
    end else if (restart || (low_valid && low_last)) begin
      low <= '0;
      held_length <= '0;
      outstanding <= '0;
    end else if (low_valid) begin
      low <= low_shifted[8:0];
      held_length <= held_length + {5'd0, low_shift};
      outstanding <= next_outstanding;
    end
  end

  // Append stage
  logic                   append_valid;
  logic                   append_last;
  logic [2:0]             append_shift;
  logic                   append_carry;
  logic [6:0]             append_bits;
  logic [OUTSTANDING-1:0] append_outstanding;
  logic [1:0]             append_close;
  logic [7:0]             append_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
      append_last <= 1'b0;
      append_shift <= '0;
      append_carry <= 1'b0;
      append_bits <= '0;
      append_outstanding <= '0;
      append_close <= '0;
      append_length <= '0;
    end else begin
      append_valid <= low_valid && !restart;
      append_last <= low_last;
      append_shift <= low_shift;
      append_carry <= carry;
      append_bits <= new_bits;
      append_outstanding <= outstanding;
      append_close <= close_sum[1:0];
      append_length <= held_length + {5'd0, low_shift} + 8'd2;
    end
  end

  logic [HELD_BITS-1:0] flip;
  logic [HELD_BITS+6:0] flip_shifted;
  logic [HELD_BITS+6:0] held_shifted;
  logic [HELD_BITS+6:0] appended;

  for (genvar i = 0; i < HELD_BITS; i++) begin : carry_flip
    assign flip[i] = i <= 32'(append_outstanding);
  end

  assign flip_shifted = (HELD_BITS+7)'(flip) << append_shift;
  assign held_shifted = (HELD_BITS+7)'(held) << append_shift;
  assign appended = (held_shifted ^ (append_carry ? flip_shifted : '0)) | (HELD_BITS+7)'(append_bits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (restart || (append_valid && append_last)) begin
      held <= '0;
    end else if (append_valid) begin
      held <= appended[HELD_BITS-1:0];
    end
  end

  // Code of the closed column
  assign code.valid = append_valid && append_last;
  assign code.length = append_length;
  assign code.bits = {appended, append_close};

  // Bin and code bounds
  assert property (@(posedge clk) !rst_n || !bin_valid || (bin_context < 3'd7 && 32'(bin_channel) < CHANNELS));
  assert property (@(posedge clk) !rst_n || !low_valid || 32'(held_length) + 32'(low_shift) + (low_last ? 2 : 0) <= (low_last ? CODE_BITS : HELD_BITS));
  assert property (@(posedge clk) !rst_n || !low_valid || !carry || 32'(outstanding) < 32'(held_length));
  assert property (@(posedge clk) !rst_n || !append_valid || !append_carry || !held[append_outstanding]);

endmodule
