// Motion unit

module motion_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             shift_mode,
  input  logic             test_mode,
  input  logic             zero_motion,
  input  logic             hold,

  // Motion port
  input  logic             motion_valid,
  output logic             motion_ready,
  input  logic [31:0]      motion_data,

  // Partition requests and answers
  input  logic [3:0]       request_valid,
  output logic [3:0]       request_ready,
  input  logic [3:0][9:0]  request_azimuth,
  input  logic [3:0][1:0]  request_revolution,
  input  logic [3:0]       request_word,
  output logic [3:0]       answer_valid,
  output logic [6:0]       answer_shift,
  output logic [16:0]      answer_offset,
  output logic             answer_enable,

  // Cosine table commands from the ring node
  input  logic             command_valid,
  input  logic [1:0]       command_register,
  input  logic [15:0]      command_data,
  output logic             command_ready,

  // BIST
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [9:0]       bist_addr,
  input  logic [15:0]      bist_din,
  output logic [15:0]      bist_read_data,

  // Status
  output logic             cos_valid,
  output logic [1:0]       words_held,
  output logic             answering
);

  localparam logic [1:0] COMMAND_COS_ADDR  = 2'd0;
  localparam logic [1:0] COMMAND_COS_DATA  = 2'd1;
  localparam logic [1:0] COMMAND_COS_VALID = 2'd2;

  // Word queue
  logic [1:0]       word_count;
  logic [1:0]       oldest_revolution;
  logic [6:0]       slot_shift [2];
  logic [15:0]      slot_distance [2];
  logic signed [7:0] shift_in;
  logic [6:0]       shift_clamped;
  logic             word_accept;
  logic             word_push;
  logic             word_pop;
  logic [1:0]       word_count_next;
  logic             push_position;

  // Requests
  logic [3:0]       pending;
  logic [3:0]       busy;
  logic [3:0][9:0]  held_azimuth;
  logic [3:0][1:0]  held_revolution;
  logic [3:0]       held_word;
  logic [3:0]       capture;
  logic [3:0][1:0]  revolution_distance;
  logic [3:0]       passed;
  logic [3:0]       behind;
  logic [3:0][1:0]  revolution_latest;
  logic [3:0][1:0]  revolution_relative;
  logic [1:0]       fastest_lead;
  logic [1:0]       fastest_revolution;
  logic             zero_previous;
  logic             zero_leave;
  logic [3:0]       with_word;
  logic [3:0]       eligible;
  logic [1:0]       turn;
  logic             select_valid;
  logic             serve;
  logic [1:0]       select_partition;
  logic             select_uses_word;
  logic             select_slot;

  // Answer pipeline
  logic             stage1_valid;
  logic [1:0]       stage1_partition;
  logic [9:0]       stage1_azimuth;
  logic [6:0]       stage1_shift;
  logic [15:0]      stage1_distance;
  logic             stage1_enable;
  logic             stage2_valid;
  logic [1:0]       stage2_partition;
  logic [6:0]       stage2_shift;
  logic [15:0]      stage2_distance;
  logic             stage2_enable;
  logic             stage3_valid;
  logic [1:0]       stage3_partition;
  logic [6:0]       stage3_shift;
  logic [15:0]      stage3_distance;
  logic             stage3_enable;
  logic             stage4_valid;
  logic [1:0]       stage4_partition;
  logic [6:0]       stage4_shift;
  logic             stage4_enable;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic signed [31:0] product;

  // Cosine table
  logic [9:0]       cos_address;
  logic             table_write;
  logic             table_men;
  logic [9:0]       table_addr;
  logic [15:0]      table_dout;
  logic [15:0]      cos_capture;

  // Clamp the shift to -32..+32 eighths
  assign shift_in = motion_data[7:0];

  always_comb begin
    if (shift_in < -8'sd32) begin
      shift_clamped = -7'sd32;
    end else if (shift_in > 8'sd32) begin
      shift_clamped = 7'sd32;
    end else begin
      shift_clamped = shift_in[6:0];
    end
  end

  // Accept words; with zero_motion they are dropped
  // The BIST hold closes the port until the run ends, so that the word on offer then becomes
  // the first word after the run.
  assign word_accept     = motion_valid && motion_ready;
  assign word_push       = word_accept && !zero_motion;
  assign word_count_next = word_count + 2'(word_push) - 2'(word_pop);
  assign push_position   = (word_count - 2'(word_pop)) != 2'd0;

  // Free the oldest word once every partition has asked for a later revolution
  for (genvar p = 0; p < 4; p++) begin : g_revolution
    assign revolution_distance[p] = held_revolution[p] - oldest_revolution;
    assign passed[p]              = !behind[p] && (revolution_distance[p] == 2'd1 || revolution_distance[p] == 2'd2);
  end

  assign word_pop = (&passed) && (word_count != 2'd0) && !zero_motion;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count   <= 2'd0;
      motion_ready <= 1'b0;
    end else if (restart || zero_motion) begin
      word_count   <= 2'd0;
      motion_ready <= !hold;
    end else begin
      word_count   <= word_count_next;
      motion_ready <= word_count_next != 2'd2 && !hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_shift[0]    <= 7'd0;
      slot_distance[0] <= 16'd0;
      slot_shift[1]    <= 7'd0;
      slot_distance[1] <= 16'd0;
    end else begin
      if (word_pop) begin
        slot_shift[0]    <= slot_shift[1];
        slot_distance[0] <= slot_distance[1];
      end
      if (word_push && !push_position) begin
        slot_shift[0]    <= shift_clamped;
        slot_distance[0] <= motion_data[23:8];
      end
      if (word_push && push_position) begin
        slot_shift[1]    <= shift_clamped;
        slot_distance[1] <= motion_data[23:8];
      end
    end
  end

  assign words_held = word_count;

  // Take a request when valid and ready meet at the port
  assign capture = request_valid & request_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_azimuth    <= '0;
      held_revolution <= '0;
      held_word       <= '0;
    end else if (restart) begin
      held_revolution <= '0;
      held_word       <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (capture[p]) begin
          held_azimuth[p]    <= request_azimuth[p];
          held_revolution[p] <= request_revolution[p];
          held_word[p]       <= request_word[p];
        end
      end
    end
  end

  // Decide which waiting requests can be answered now
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      with_word[p] = held_word[p] && !zero_motion && !behind[p];
      if (!with_word[p]) begin
        eligible[p] = pending[p];
      end else if (revolution_distance[p] == 2'd0) begin
        eligible[p] = pending[p] && (word_count != 2'd0);
      end else if (revolution_distance[p] == 2'd1) begin
        eligible[p] = pending[p] && (word_count == 2'd2);
      end else begin
        eligible[p] = 1'b0;
      end
    end
  end

  // Check that a request waits only for one of the next two words, in functional mode, since
  // scan loads the request state with patterns
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(pending[p] && with_word[p] && revolution_distance[p] == 2'd3));
      end
    end
  end

  // Serve the partitions in turn, one request per cycle
  always_comb begin
    select_valid     = 1'b0;
    select_partition = turn;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(turn + 2'(k))]) begin
        select_valid     = 1'b1;
        select_partition = 2'(turn + 2'(k));
      end
    end
  end

  assign select_uses_word          = with_word[select_partition];
  assign select_slot               = revolution_distance[select_partition][0];

  // Hold off new answers from the BIST request on, so that the table is quiet before BIST owns it
  assign serve = select_valid && !hold && !bist_en && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (serve) begin
      turn <= select_partition + 2'd1;
    end
  end

  // Request state per partition: pending until selected, busy until answered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      busy    <= 4'd0;
    end else if (restart) begin
      pending <= 4'd0;
      busy    <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (capture[p]) begin
          pending[p] <= 1'b1;
          busy[p]    <= 1'b1;
        end else begin
          if (serve && select_partition == 2'(p)) begin
            pending[p] <= 1'b0;
          end
          if (stage4_valid && stage4_partition == 2'(p)) begin
            busy[p] <= 1'b0;
          end
        end
      end
    end
  end

  assign request_ready = ~busy;

  // Find the fastest partition, with the partitions at most one revolution apart
  always_comb begin
    fastest_lead = 2'd0;
    for (int p = 0; p < 4; p++) begin
      revolution_latest[p]   = capture[p] ? request_revolution[p] : held_revolution[p];
      revolution_relative[p] = revolution_latest[p] - revolution_latest[0];
      if (revolution_relative[p] == 2'd1) begin
        fastest_lead = 2'd1;
      end
    end
  end

  assign fastest_revolution = revolution_latest[0] + fastest_lead;

  // Leaving zero_motion, give the next word to the revolution after the fastest partition's, and answer the revolutions in progress with zero motion
  assign zero_leave = zero_previous && !zero_motion;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_previous     <= 1'b0;
      oldest_revolution <= 2'd1;
      behind            <= 4'd0;
    end else begin
      zero_previous <= zero_motion;
      if (restart) begin
        oldest_revolution <= 2'd1;
        behind            <= 4'd0;
      end else if (zero_leave) begin
        oldest_revolution <= fastest_revolution + 2'd1;
        behind            <= 4'hF;
      end else begin
        if (word_pop) begin
          oldest_revolution <= oldest_revolution + 2'd1;
        end
        for (int p = 0; p < 4; p++) begin
          if (capture[p] && request_word[p] && request_revolution[p] == oldest_revolution) begin
            behind[p] <= 1'b0;
          end
        end
      end
    end
  end

  // Stage 1: table read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid     <= 1'b0;
      stage1_partition <= 2'd0;
      stage1_azimuth   <= 10'd0;
      stage1_shift     <= 7'd0;
      stage1_distance  <= 16'd0;
      stage1_enable    <= 1'b0;
    end else begin
      stage1_valid     <= serve;
      stage1_partition <= select_partition;
      stage1_azimuth   <= held_azimuth[select_partition];
      stage1_enable    <= cos_valid || zero_motion;
      if (select_uses_word) begin
        stage1_shift <= slot_shift[select_slot];
      end else begin
        stage1_shift <= 7'd0;
      end

      // Zero the distance unless the table is valid, so that unloaded table data never reaches an answer
      if (select_uses_word && cos_valid) begin
        stage1_distance <= slot_distance[select_slot];
      end else begin
        stage1_distance <= 16'd0;
      end
    end
  end

  // Table writes wait for a cycle without a read
  assign table_write   = command_valid && (command_register == COMMAND_COS_DATA) && !stage1_valid;
  assign command_ready = (command_register != COMMAND_COS_DATA) || !stage1_valid;
  assign table_men     = (stage1_valid || table_write) && !shift_mode;
  assign table_addr    = stage1_valid ? stage1_azimuth : cos_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_address <= 10'd0;
      cos_valid   <= 1'b0;
    end else if (restart) begin
      cos_valid <= 1'b0;
    end else if (command_valid && command_ready) begin
      case (command_register)
        COMMAND_COS_ADDR: begin
          cos_address <= command_data[9:0];
        end
        COMMAND_COS_DATA: begin
          cos_address <= cos_address + 10'd1;
        end
        COMMAND_COS_VALID: begin
          cos_valid <= command_data[0];
        end
        default: begin
        end
      endcase
    end
  end

  lfc_sram_1p1024x16 u_cosine (
    .clk      (clk),
    .men      (table_men),
    .wen      (table_write),
    .ren      (stage1_valid),
    .addr     (table_addr),
    .din      (command_data),
    .dout     (table_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men && !shift_mode),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // Stage 2: table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid     <= 1'b0;
      stage2_partition <= 2'd0;
      stage2_shift     <= 7'd0;
      stage2_distance  <= 16'd0;
      stage2_enable    <= 1'b0;
    end else begin
      stage2_valid     <= stage1_valid && !restart;
      stage2_partition <= stage1_partition;
      stage2_shift     <= stage1_shift;
      stage2_distance  <= stage1_distance;
      stage2_enable    <= stage1_enable;
    end
  end

  // Read capture register, loaded straight from the table in every cycle, since the table
  // output holds the last word read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_capture <= 16'd0;
    end else begin
      cos_capture <= table_dout;
    end
  end

  assign bist_read_data = cos_capture;

  // Stage 3: partial products of d * cos over the two bytes of cos
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid     <= 1'b0;
      stage3_partition <= 2'd0;
      stage3_shift     <= 7'd0;
      stage3_distance  <= 16'd0;
      stage3_enable    <= 1'b0;
    end else begin
      stage3_valid     <= stage2_valid && !restart;
      stage3_partition <= stage2_partition;
      stage3_shift     <= stage2_shift;
      stage3_distance  <= stage2_distance;
      stage3_enable    <= stage2_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid     <= 1'b0;
      stage4_partition <= 2'd0;
      stage4_shift     <= 7'd0;
      stage4_enable    <= 1'b0;
      product_low      <= 24'sd0;
      product_high     <= 24'sd0;
    end else begin
      stage4_valid     <= stage3_valid && !restart;
      stage4_partition <= stage3_partition;
      stage4_shift     <= stage3_shift;
      stage4_enable    <= stage3_enable;
      product_low      <= $signed(stage3_distance) * $signed({1'b0, cos_capture[7:0]});
      product_high     <= $signed(stage3_distance) * $signed(cos_capture[15:8]);
    end
  end

  // Stage 4: sum and shift by 15, keeping 17 bits, since d = cos = -32768 gives +32768
  assign product = (32'(product_high) <<< 8) + 32'(product_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid  <= 4'd0;
      answer_shift  <= 7'd0;
      answer_offset <= 17'd0;
      answer_enable <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        answer_valid[p] <= stage4_valid && !restart && (stage4_partition == 2'(p));
      end
      if (stage4_valid) begin
        answer_shift  <= stage4_shift;
        answer_offset <= product[31:15];
        answer_enable <= stage4_enable;
      end
    end
  end

  assign answering = stage1_valid || stage2_valid || stage3_valid || stage4_valid;

endmodule
