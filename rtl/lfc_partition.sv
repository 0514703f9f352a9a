// Compressor partition

module lfc_partition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,
  input  logic        pix_first,
  output logic        code_valid,
  input  logic        code_ready,
  output logic [63:0] code_data,
  output logic        code_last,
  output logic        mot_req_valid,
  input  logic        mot_req_ready,
  output logic [9:0]  mot_req_azimuth,
  output logic [1:0]  mot_req_rev,
  output logic        mot_req_word,
  input  logic        mot_ans_valid,
  input  logic [6:0]  mot_ans_shift,
  input  logic [16:0] mot_ans_offset,
  input  logic        mot_ans_enable,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        mbist_hold,
  output logic        mbist_idle,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [3:0]  mbist_fail,
  input  logic [1:0]  part_id,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int LANES = lfc_pkg::LANES;
  localparam int LATENCY_LIMIT = 10;

  logic                          core_rst_n;
  logic                          ring_domain_clk;
  logic                          ring_domain_rst_n;

  logic                          hold_q;
  logic                          hold_last;
  logic                          start_q;
  logic [1:0]                    part_id_q;
  logic                          restart;
  logic                          temporal_off;

  logic                          answer_valid;
  logic                          answer_temporal;
  logic [9:0]                    answer_index;
  logic                          bank_ready;
  logic                          bank_busy;
  logic                          beat_valid;
  logic [1:0]                    beat_index;
  logic [63:0]                   beat_data;
  logic [15:0]                   beat_above;
  logic                          column_start;
  logic [9:0]                    column_azimuth;
  logic                          column_azimuth_zero;
  logic                          column_temporal;
  logic [2:0]                    column_fraction;
  logic [16:0]                   column_offset;
  logic [255:0]                  column_pixels;
  logic                          in_column;
  logic                          waiting_first;

  logic [3:0]                    sram_men;
  logic [3:0]                    sram_wen;
  logic [3:0]                    sram_ren;
  logic [3:0][9:0]               sram_addr;
  logic [3:0][63:0]              sram_dout;
  logic [3:0][63:0]              write_data;
  logic [3:0][63:0]              first_word;
  logic [3:0][63:0]              second_word;
  logic                          sram_bist_en;
  logic                          sram_bist_men;
  logic                          sram_bist_wen;
  logic                          sram_bist_ren;
  logic [9:0]                    sram_bist_addr;
  logic [63:0]                   sram_bist_din;

  logic                          bist_en;
  logic                          bist_men;
  logic                          bist_wen;
  logic                          bist_ren;
  logic [9:0]                    bist_addr;
  logic [63:0]                   bist_din;
  logic                          engine_done;
  logic [3:0]                    engine_fail;

  logic [15:0]                   left_select;
  logic [15:0]                   left;
  logic                          column_done;
  logic                          predictor_busy;
  logic [LANES-1:0]              bin_valid;
  logic [LANES-1:0]              bin_value;
  logic [LANES-1:0][2:0]         bin_context;
  logic [LANES-1:0][2:0]         bin_channel;
  logic [LANES-1:0]              bin_last;
  logic [LANES-1:0]              context_clear;
  logic                          raw_valid;
  logic [4:0]                    raw_count;
  logic [17:0]                   raw_bits;
  lfc_pkg::lane_code_t [LANES-1:0] lane_code;

  logic                          column_credit;
  logic                          packer_drained;
  logic                          packer_valid;
  logic                          packer_ready;
  logic [63:0]                   packer_data;
  logic                          packer_last;
  logic                          grant;

  // Resets and the ring clock, which test mode replaces with clk
  lfc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  lfc_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_domain_clk)
  );

  lfc_reset_sync u_ring_reset (
    .clk       (ring_domain_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // BIST and identity port registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_q     <= 1'b0;
      hold_last  <= 1'b0;
      start_q    <= 1'b0;
      part_id_q  <= 2'd0;
      mbist_idle <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 4'd0;
    end else begin
      hold_q     <= mbist_hold;
      hold_last  <= hold_q;
      start_q    <= mbist_start;
      part_id_q  <= part_id;
      mbist_idle <= hold_q && !pix_ready && !beat_valid && !predictor_busy && !bank_busy && packer_drained && !code_valid;
      mbist_done <= engine_done;
      mbist_fail <= engine_fail;
    end
  end

  // Restart as after a core reset when the hold falls
  assign restart = hold_last && !hold_q;

  // Pixel port, framing and motion requests
  pixel_input u_pixel_input (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .restart             (restart),
    .pix_valid           (pix_valid),
    .pix_ready           (pix_ready),
    .pix_data            (pix_data),
    .pix_first           (pix_first),
    .mot_req_valid       (mot_req_valid),
    .mot_req_ready       (mot_req_ready),
    .mot_req_azimuth     (mot_req_azimuth),
    .mot_req_rev         (mot_req_rev),
    .mot_req_word        (mot_req_word),
    .mot_ans_valid       (mot_ans_valid),
    .mot_ans_shift       (mot_ans_shift),
    .mot_ans_offset      (mot_ans_offset),
    .mot_ans_enable      (mot_ans_enable),
    .hold                (hold_q),
    .temporal_off        (temporal_off),
    .column_credit       (column_credit),
    .bank_ready          (bank_ready),
    .answer_valid        (answer_valid),
    .answer_temporal     (answer_temporal),
    .answer_index        (answer_index),
    .beat_valid          (beat_valid),
    .beat_index          (beat_index),
    .beat_data           (beat_data),
    .beat_above          (beat_above),
    .column_start        (column_start),
    .column_azimuth      (column_azimuth),
    .column_azimuth_zero (column_azimuth_zero),
    .column_temporal     (column_temporal),
    .column_fraction     (column_fraction),
    .column_offset       (column_offset),
    .column_pixels       (column_pixels),
    .in_column           (in_column),
    .waiting_first       (waiting_first)
  );

  // Bank schedule
  bank_control u_bank_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .restart         (restart),
    .hold            (hold_q),
    .test_mode       (test_mode),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .column_azimuth  (column_azimuth),
    .answer_valid    (answer_valid),
    .answer_temporal (answer_temporal),
    .answer_index    (answer_index),
    .bank_ready      (bank_ready),
    .busy            (bank_busy),
    .sram_men        (sram_men),
    .sram_wen        (sram_wen),
    .sram_ren        (sram_ren),
    .sram_addr       (sram_addr),
    .sram_dout       (sram_dout),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .sram_bist_en    (sram_bist_en),
    .sram_bist_men   (sram_bist_men),
    .sram_bist_wen   (sram_bist_wen),
    .sram_bist_ren   (sram_bist_ren),
    .sram_bist_addr  (sram_bist_addr),
    .sram_bist_din   (sram_bist_din),
    .first_word      (first_word),
    .second_word     (second_word)
  );

  // Previous revolution, bank j holding channels 4j to 4j + 3
  lfc_sram_1p1024x64 u_bank0 (
    .clk       (clk),
    .men       (sram_men[0]),
    .wen       (sram_wen[0]),
    .ren       (sram_ren[0]),
    .addr      (sram_addr[0]),
    .din       (write_data[0]),
    .dout      (sram_dout[0]),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din)
  );

  lfc_sram_1p1024x64 u_bank1 (
    .clk       (clk),
    .men       (sram_men[1]),
    .wen       (sram_wen[1]),
    .ren       (sram_ren[1]),
    .addr      (sram_addr[1]),
    .din       (write_data[1]),
    .dout      (sram_dout[1]),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din)
  );

  lfc_sram_1p1024x64 u_bank2 (
    .clk       (clk),
    .men       (sram_men[2]),
    .wen       (sram_wen[2]),
    .ren       (sram_ren[2]),
    .addr      (sram_addr[2]),
    .din       (write_data[2]),
    .dout      (sram_dout[2]),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din)
  );

  lfc_sram_1p1024x64 u_bank3 (
    .clk       (clk),
    .men       (sram_men[3]),
    .wen       (sram_wen[3]),
    .ren       (sram_ren[3]),
    .addr      (sram_addr[3]),
    .din       (write_data[3]),
    .dout      (sram_dout[3]),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din)
  );

  // Last columns for the left neighbour and the delayed write-back
  writeback_buffer u_writeback_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .shift         (column_done),
    .column_pixels (column_pixels),
    .left_select   (left_select),
    .left          (left),
    .write_data    (write_data)
  );

  // Prediction and binarization
  predictor u_predictor (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .restart             (restart),
    .beat_valid          (beat_valid),
    .beat_index          (beat_index),
    .beat_data           (beat_data),
    .beat_above          (beat_above),
    .column_azimuth_zero (column_azimuth_zero),
    .column_temporal     (column_temporal),
    .column_fraction     (column_fraction),
    .column_offset       (column_offset),
    .first_word          (first_word),
    .second_word         (second_word),
    .left_select         (left_select),
    .left                (left),
    .column_done         (column_done),
    .bin_valid           (bin_valid),
    .bin_value           (bin_value),
    .bin_context         (bin_context),
    .bin_channel         (bin_channel),
    .bin_last            (bin_last),
    .context_clear       (context_clear),
    .raw_valid           (raw_valid),
    .raw_count           (raw_count),
    .raw_bits            (raw_bits),
    .busy                (predictor_busy)
  );

  // Coder lanes, channel c on lane c mod LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    coder_lane u_coder_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .restart       (restart),
      .bin_valid     (bin_valid[lane]),
      .bin_value     (bin_value[lane]),
      .bin_context   (bin_context[lane]),
      .bin_channel   (bin_channel[lane]),
      .bin_last      (bin_last[lane]),
      .context_clear (context_clear[lane]),
      .code          (lane_code[lane])
    );
  end

  // Column packets
  packer u_packer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .restart         (restart),
    .part_id         (part_id_q),
    .column_valid    (column_start),
    .column_open     (in_column),
    .column_azimuth  (column_azimuth),
    .column_temporal (column_temporal),
    .raw_valid       (raw_valid),
    .raw_count       (raw_count),
    .raw_bits        (raw_bits),
    .lane_code       (lane_code),
    .column_credit   (column_credit),
    .drained         (packer_drained),
    .code_valid      (packer_valid),
    .code_ready      (packer_ready),
    .code_data       (packer_data),
    .code_last       (packer_last)
  );

  // Code port, registered both ways
  // A grant on code_ready lets one word leave two cycles later, and every cycle with
  // code_valid high is a transfer; the merger keeps room for every word it has granted.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant      <= 1'b0;
      code_valid <= 1'b0;
      code_data  <= 64'd0;
      code_last  <= 1'b0;
    end else begin
      grant      <= code_ready;
      code_valid <= grant && packer_valid;
      code_data  <= packer_data;
      code_last  <= packer_last;
    end
  end

  assign packer_ready = grant;

  // Register ring hop and partition registers
  // The node number comes from the tied pins and not from part_id_q, because the node must
  // keep answering while the core reset clears part_id_q.
  ring_node #(
    .TOP (1'b0)
  ) u_ring_node (
    .ring_clk         (ring_domain_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_rst_n_async (rst_n),
    .test_mode        (test_mode),
    .node_id          ({1'b0, part_id}),
    .in_data          (ring_in_data),
    .in_valid         (ring_in_valid),
    .out_data         (ring_out_data),
    .out_valid        (ring_out_valid),
    .ctrl_flag        (temporal_off),
    .status           ({3'd0, waiting_first, 1'b0, column_temporal}),
    .command_valid    (),
    .command_register (),
    .command_data     (),
    .command_ready    (1'b0)
  );

  // Bank BIST
  mbist_engine u_mbist_engine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (start_q),
    .done      (engine_done),
    .fail      (engine_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .read_data (second_word)
  );

  // Check the bank enables around each change of A_BIST_EN
  logic check_bist_en_last;
  logic check_bist_men_last;
  logic check_men_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_bist_en_last  <= 1'b0;
      check_bist_men_last <= 1'b0;
      check_men_last      <= 1'b0;
    end else begin
      check_bist_en_last  <= sram_bist_en;
      check_bist_men_last <= sram_bist_men;
      check_men_last      <= |sram_men;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(sram_bist_en && !check_bist_en_last) || (!check_men_last && !sram_bist_men))
        else $error("bank MEN or BIST MEN high next to the rise of A_BIST_EN");
      assert (!(!sram_bist_en && check_bist_en_last) || (!(|sram_men) && !check_bist_men_last))
        else $error("bank MEN or BIST MEN high next to the fall of A_BIST_EN");
    end
  end

  // The flow stitches the scan chains
  assign scan_out = 4'd0;

  // Check the port-to-lane latency of every beat: handshake to the first bin of the beat's last pixel
  localparam int CHECK_LANE = 3 % LANES;

  logic [15:0]     check_cycle;
  logic [3:0][15:0] check_stamp;
  logic [3:0][2:0] check_channel;
  logic [1:0]      check_write;
  logic [1:0]      check_read;
  logic [2:0]      check_count;
  logic            check_last_choice;
  logic [2:0]      check_last_channel;
  logic            check_first_bin;
  logic            check_pop;

  assign check_first_bin = bin_valid[CHECK_LANE] && (bin_context[CHECK_LANE] <= 3'd1 || (bin_context[CHECK_LANE] <= 3'd3 && !(check_last_choice && check_last_channel == bin_channel[CHECK_LANE])));
  assign check_pop       = check_first_bin && check_count != 3'd0 && bin_channel[CHECK_LANE] == check_channel[check_read];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_cycle        <= 16'd0;
      check_stamp        <= '0;
      check_channel      <= '0;
      check_write        <= 2'd0;
      check_read         <= 2'd0;
      check_count        <= 3'd0;
      check_last_choice  <= 1'b0;
      check_last_channel <= 3'd0;
    end else begin
      check_cycle        <= check_cycle + 16'd1;
      check_last_choice  <= bin_valid[CHECK_LANE] && bin_context[CHECK_LANE] <= 3'd1;
      check_last_channel <= bin_channel[CHECK_LANE];
      if (beat_valid) begin
        check_stamp[check_write]   <= check_cycle - 16'd1;
        check_channel[check_write] <= 3'(({beat_index, 2'd3}) / LANES);
        check_write                <= check_write + 2'd1;
      end
      if (check_pop) begin
        check_read <= check_read + 2'd1;
      end
      check_count <= check_count + {2'd0, beat_valid} - {2'd0, check_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (check_count == 3'd0 || 16'(check_cycle - check_stamp[check_read]) <= 16'(LATENCY_LIMIT))
        else $error("beat handshake at cycle %0d has no bin of its last pixel after %0d cycles", check_stamp[check_read], LATENCY_LIMIT);
    end
  end

endmodule
