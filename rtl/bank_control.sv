// Bank schedule and read capture

module bank_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             hold,
  input  logic             test_mode,
  input  logic             beat_valid,
  input  logic [1:0]       beat_index,
  input  logic [9:0]       column_azimuth,
  input  logic             answer_valid,
  input  logic             answer_temporal,
  input  logic [9:0]       answer_index,
  output logic             bank_ready,
  output logic             busy,
  output logic [3:0]       sram_men,
  output logic [3:0]       sram_wen,
  output logic [3:0]       sram_ren,
  output logic [3:0][9:0]  sram_addr,
  input  logic [3:0][63:0] sram_dout,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [9:0]       bist_addr,
  input  logic [63:0]      bist_din,
  output logic             sram_bist_en,
  output logic             sram_bist_men,
  output logic             sram_bist_wen,
  output logic             sram_bist_ren,
  output logic [9:0]       sram_bist_addr,
  output logic [63:0]      sram_bist_din,
  output logic [3:0][63:0] first_word,
  output logic [3:0][63:0] second_word
);

  localparam int LANES = lfc_pkg::LANES;

  // The last pixel of a beat reads the capture registers in the predictor's second stage; a read issued after that may change them
  localparam int LAST_PIXEL = 4 * (3 / LANES) + 3 % LANES;
  localparam int DONE_DELAY = LAST_PIXEL;

  logic [DONE_DELAY:1]       done_valid;
  logic [DONE_DELAY:1][1:0]  done_index;
  logic [9:0]                read_index;
  logic [9:0]                index_now;
  logic [9:0]                write_address;
  logic [3:0]                beat_done;
  logic [3:0]                done_now;
  logic [3:0]                pending;
  logic                      loaded;
  logic [3:0]                write_now;
  logic [3:0]                read_start;
  logic [3:0][1:0]           step;
  logic [3:0]                men_q;
  logic [3:0]                wen_q;
  logic [3:0]                ren_q;
  logic [3:0][9:0]           addr_q;
  logic [3:0][63:0]          capture;
  logic [3:0][63:0]          held;

  // Mark each beat done with the capture registers once its last pixel has read them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= '0;
      done_index <= '0;
    end else begin
      done_valid[1] <= beat_valid;
      done_index[1] <= beat_index;
      for (int d = 2; d <= DONE_DELAY; d++) begin
        done_valid[d] <= done_valid[d - 1];
        done_index[d] <= done_index[d - 1];
      end
    end
  end

  // Keep the address of the next column's reads for banks that start later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 10'd0;
    end else if (answer_valid) begin
      read_index <= answer_index;
    end
  end

  assign index_now     = answer_valid ? answer_index : read_index;
  assign write_address = column_azimuth - 10'd4;

  for (genvar j = 0; j < 4; j++) begin : g_bank

    assign done_now[j]   = done_valid[DONE_DELAY] && done_index[DONE_DELAY] == 2'(j);
    assign write_now[j]  = beat_valid && beat_index == 2'(j);
    assign read_start[j] = (pending[j] || (answer_valid && answer_temporal)) && (beat_done[j] || done_now[j]) && !hold && step[j] == 2'd0;

    // Track whether this column's beat j has finished with the capture registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_done[j] <= 1'b1;
      end else if (restart) begin
        beat_done[j] <= 1'b1;
      end else if (beat_valid && beat_index == 2'd0) begin
        beat_done[j] <= 1'b0;
      end else if (done_now[j]) begin
        beat_done[j] <= 1'b1;
      end
    end

    // Track the next column's reads
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[j] <= 1'b0;
      end else if (restart) begin
        pending[j] <= 1'b0;
      end else if (read_start[j]) begin
        pending[j] <= 1'b0;
      end else if (answer_valid && answer_temporal) begin
        pending[j] <= 1'b1;
      end
    end

    // Write the delayed column, else read i then i + 1
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q[j]     <= 1'b0;
        wen_q[j]     <= 1'b0;
        ren_q[j]     <= 1'b0;
        addr_q[j]    <= 10'd0;
        step[j]      <= 2'd0;
      end else begin
        if (write_now[j]) begin
          men_q[j]   <= 1'b1;
          wen_q[j]   <= 1'b1;
          ren_q[j]   <= 1'b0;
          addr_q[j]  <= write_address;
        end else if (read_start[j]) begin
          men_q[j]   <= 1'b1;
          wen_q[j]   <= 1'b0;
          ren_q[j]   <= 1'b1;
          addr_q[j]  <= index_now;
        end else if (step[j] == 2'd1) begin
          men_q[j]   <= 1'b1;
          wen_q[j]   <= 1'b0;
          ren_q[j]   <= 1'b1;
          addr_q[j]  <= addr_q[j] + 10'd1;
        end else begin
          men_q[j]   <= 1'b0;
          wen_q[j]   <= 1'b0;
          ren_q[j]   <= 1'b0;
        end
        if (read_start[j]) begin
          step[j] <= 2'd1;
        end else if (step[j] != 2'd0) begin
          step[j] <= step[j] + 2'd1;
        end
      end
    end

    // Drive the macro pins from registers alone, since the macro clock comes early
    assign sram_men[j]  = men_q[j] && !test_mode;
    assign sram_wen[j]  = wen_q[j];
    assign sram_ren[j]  = ren_q[j];
    assign sram_addr[j] = addr_q[j];

    // Capture every read at the macro; the word stays until the next read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[j] <= '0;
      end else begin
        capture[j] <= sram_dout[j];
      end
    end

    // Keep the word of address i while i + 1 arrives
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[j] <= '0;
      end else if (step[j] == 2'd3) begin
        held[j] <= capture[j];
      end
    end

    assign first_word[j]  = held[j];
    assign second_word[j] = capture[j];

    // The fixed schedule never puts a read on a write cycle, and a beat never comes before its
    // bank's words are in place for its first pixel
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(write_now[j] && (read_start[j] || step[j] == 2'd1 || step[j] == 2'd2)));
      end
    end

  end

  // Bank 0 decides when the next column may start; later banks finish before their beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (restart || (beat_valid && beat_index == 2'd0)) begin
      loaded <= 1'b0;
    end else if (read_start[0]) begin
      loaded <= 1'b1;
    end
  end

  // The word pair is in place four cycles after read_start, in time for the first pixel of the
  // earliest beat 0 that bank_ready lets in.
  assign bank_ready = loaded;
  assign busy       = (|men_q) || (|step);

  // BIST controls, cut in test mode like the functional ones
  assign sram_bist_en   = bist_en && !test_mode;
  assign sram_bist_men  = bist_men && !test_mode;
  assign sram_bist_wen  = bist_wen;
  assign sram_bist_ren  = bist_ren;
  assign sram_bist_addr = bist_addr;
  assign sram_bist_din  = bist_din;

endmodule
