// Markdale-LFC block top

module lfc_top (
  input  logic        clk,
  input  logic        rst_n,

  // Pixel streams
  input  logic        pix0_valid,
  output logic        pix0_ready,
  input  logic [63:0] pix0_data,
  input  logic        pix0_first,
  input  logic        pix1_valid,
  output logic        pix1_ready,
  input  logic [63:0] pix1_data,
  input  logic        pix1_first,
  input  logic        pix2_valid,
  output logic        pix2_ready,
  input  logic [63:0] pix2_data,
  input  logic        pix2_first,
  input  logic        pix3_valid,
  output logic        pix3_ready,
  input  logic [63:0] pix3_data,
  input  logic        pix3_first,

  // Coded stream
  output logic        coded_valid,
  input  logic        coded_ready,
  output logic [63:0] coded_data,
  output logic        coded_last,

  // Motion words
  input  logic        motion_valid,
  output logic        motion_ready,
  input  logic [31:0] motion_data,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // JTAG
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  output logic [1:0]  scan_phase
);

  // Clocks and resets
  logic [3:0]       phase_clk;
  logic             core_rst_n;
  logic             ring_domain_clk;
  logic             ring_domain_rst_n;
  logic             shift_mode;

  // Partition links
  logic [3:0]       code_valid;
  logic [3:0]       code_ready;
  logic [3:0][63:0] code_data;
  logic [3:0]       code_last;
  logic [3:0]       mot_req_valid;
  logic [3:0]       mot_req_ready;
  logic [3:0][9:0]  mot_req_azimuth;
  logic [3:0][1:0]  mot_req_rev;
  logic [3:0]       mot_req_word;
  logic [3:0]       mot_ans_valid;
  logic [6:0]       mot_ans_shift;
  logic [16:0]      mot_ans_offset;
  logic             mot_ans_enable;
  logic [3:0]       part_mbist_idle;
  logic [3:0]       part_mbist_done;
  logic [15:0]      part_mbist_fail;
  logic             part_mbist_hold;
  logic             part_mbist_start;

  // Ring between the nodes, west to east
  logic [7:0]       ring_part0_data;
  logic             ring_part0_valid;
  logic [7:0]       ring_part1_data;
  logic             ring_part1_valid;
  logic [7:0]       ring_top_data;
  logic             ring_top_valid;
  logic [7:0]       ring_part2_data;
  logic             ring_part2_valid;

  // Top units
  logic             zero_motion;
  logic             cos_valid;
  logic [1:0]       words_held;
  logic             command_valid;
  logic [1:0]       command_register;
  logic [15:0]      command_data;
  logic             command_ready;
  logic             command_open;
  logic             restart;
  logic             mbist_request;
  logic             mbist_acknowledge;
  logic             mbist_running;
  logic             mbist_done;
  logic [18:0]      mbist_fail;
  logic             write_space;
  logic             write_valid;
  logic [63:0]      write_data;
  logic             merger_idle;
  logic             fifo_empty;
  logic             datapath_idle;
  logic             motion_busy;
  logic             cosine_bist_en;
  logic             cosine_bist_men;
  logic             cosine_bist_wen;
  logic             cosine_bist_ren;
  logic [9:0]       cosine_bist_addr;
  logic [15:0]      cosine_bist_din;
  logic [15:0]      cosine_bist_read_data;
  logic             fifo_bist_en;
  logic             fifo_bist_write_men;
  logic             fifo_bist_write_wen;
  logic [8:0]       fifo_bist_write_addr;
  logic [31:0]      fifo_bist_write_data;
  logic             fifo_bist_read_men;
  logic             fifo_bist_read_ren;
  logic [8:0]       fifo_bist_read_addr;
  logic [31:0]      fifo_bist_read_data_low;
  logic [31:0]      fifo_bist_read_data_high;

  // Shift phases and capture pulses
  scan_clock_control u_scan_clocks (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .phase_clk  (phase_clk),
    .scan_phase (scan_phase)
  );

  assign shift_mode = test_mode && scan_en;

  // Core reset of the top's own units
  lfc_reset_sync u_core_reset (
    .clk       (phase_clk[3]),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Ring domain, on phase 3 in test mode
  lfc_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (phase_clk[3]),
    .select  (test_mode),
    .clk_out (ring_domain_clk)
  );

  lfc_reset_sync u_ring_reset (
    .clk       (ring_domain_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // Partitions
  lfc_partition u_part0 (
    .clk             (phase_clk[0]),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .pix_valid       (pix0_valid),
    .pix_ready       (pix0_ready),
    .pix_data        (pix0_data),
    .pix_first       (pix0_first),
    .code_valid      (code_valid[0]),
    .code_ready      (code_ready[0]),
    .code_data       (code_data[0]),
    .code_last       (code_last[0]),
    .mot_req_valid   (mot_req_valid[0]),
    .mot_req_ready   (mot_req_ready[0]),
    .mot_req_azimuth (mot_req_azimuth[0]),
    .mot_req_rev     (mot_req_rev[0]),
    .mot_req_word    (mot_req_word[0]),
    .mot_ans_valid   (mot_ans_valid[0]),
    .mot_ans_shift   (mot_ans_shift),
    .mot_ans_offset  (mot_ans_offset),
    .mot_ans_enable  (mot_ans_enable),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_part0_data),
    .ring_out_valid  (ring_part0_valid),
    .mbist_hold      (part_mbist_hold),
    .mbist_idle      (part_mbist_idle[0]),
    .mbist_start     (part_mbist_start),
    .mbist_done      (part_mbist_done[0]),
    .mbist_fail      (part_mbist_fail[3:0]),
    .part_id         (2'd0),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  lfc_partition u_part1 (
    .clk             (phase_clk[1]),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .pix_valid       (pix1_valid),
    .pix_ready       (pix1_ready),
    .pix_data        (pix1_data),
    .pix_first       (pix1_first),
    .code_valid      (code_valid[1]),
    .code_ready      (code_ready[1]),
    .code_data       (code_data[1]),
    .code_last       (code_last[1]),
    .mot_req_valid   (mot_req_valid[1]),
    .mot_req_ready   (mot_req_ready[1]),
    .mot_req_azimuth (mot_req_azimuth[1]),
    .mot_req_rev     (mot_req_rev[1]),
    .mot_req_word    (mot_req_word[1]),
    .mot_ans_valid   (mot_ans_valid[1]),
    .mot_ans_shift   (mot_ans_shift),
    .mot_ans_offset  (mot_ans_offset),
    .mot_ans_enable  (mot_ans_enable),
    .ring_in_data    (ring_part0_data),
    .ring_in_valid   (ring_part0_valid),
    .ring_out_data   (ring_part1_data),
    .ring_out_valid  (ring_part1_valid),
    .mbist_hold      (part_mbist_hold),
    .mbist_idle      (part_mbist_idle[1]),
    .mbist_start     (part_mbist_start),
    .mbist_done      (part_mbist_done[1]),
    .mbist_fail      (part_mbist_fail[7:4]),
    .part_id         (2'd1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  lfc_partition u_part2 (
    .clk             (phase_clk[2]),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .pix_valid       (pix2_valid),
    .pix_ready       (pix2_ready),
    .pix_data        (pix2_data),
    .pix_first       (pix2_first),
    .code_valid      (code_valid[2]),
    .code_ready      (code_ready[2]),
    .code_data       (code_data[2]),
    .code_last       (code_last[2]),
    .mot_req_valid   (mot_req_valid[2]),
    .mot_req_ready   (mot_req_ready[2]),
    .mot_req_azimuth (mot_req_azimuth[2]),
    .mot_req_rev     (mot_req_rev[2]),
    .mot_req_word    (mot_req_word[2]),
    .mot_ans_valid   (mot_ans_valid[2]),
    .mot_ans_shift   (mot_ans_shift),
    .mot_ans_offset  (mot_ans_offset),
    .mot_ans_enable  (mot_ans_enable),
    .ring_in_data    (ring_top_data),
    .ring_in_valid   (ring_top_valid),
    .ring_out_data   (ring_part2_data),
    .ring_out_valid  (ring_part2_valid),
    .mbist_hold      (part_mbist_hold),
    .mbist_idle      (part_mbist_idle[2]),
    .mbist_start     (part_mbist_start),
    .mbist_done      (part_mbist_done[2]),
    .mbist_fail      (part_mbist_fail[11:8]),
    .part_id         (2'd2),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  lfc_partition u_part3 (
    .clk             (phase_clk[3]),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .pix_valid       (pix3_valid),
    .pix_ready       (pix3_ready),
    .pix_data        (pix3_data),
    .pix_first       (pix3_first),
    .code_valid      (code_valid[3]),
    .code_ready      (code_ready[3]),
    .code_data       (code_data[3]),
    .code_last       (code_last[3]),
    .mot_req_valid   (mot_req_valid[3]),
    .mot_req_ready   (mot_req_ready[3]),
    .mot_req_azimuth (mot_req_azimuth[3]),
    .mot_req_rev     (mot_req_rev[3]),
    .mot_req_word    (mot_req_word[3]),
    .mot_ans_valid   (mot_ans_valid[3]),
    .mot_ans_shift   (mot_ans_shift),
    .mot_ans_offset  (mot_ans_offset),
    .mot_ans_enable  (mot_ans_enable),
    .ring_in_data    (ring_part2_data),
    .ring_in_valid   (ring_part2_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .mbist_hold      (part_mbist_hold),
    .mbist_idle      (part_mbist_idle[3]),
    .mbist_start     (part_mbist_start),
    .mbist_done      (part_mbist_done[3]),
    .mbist_fail      (part_mbist_fail[15:12]),
    .part_id         (2'd3),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // The flow stitches the top's chains
  assign scan_out[19:16] = 4'd0;

  // Hold core-side ring writes from a BIST request to the end of the run, so that the cosine
  // table has no functional access next to a change of A_BIST_EN
  assign command_open = !part_mbist_hold && !restart;

  // Motion words and the cosine table, on phase 0
  motion_unit u_motion (
    .clk                (phase_clk[0]),
    .rst_n              (core_rst_n),
    .restart            (restart),
    .shift_mode         (shift_mode),
    .test_mode          (test_mode),
    .zero_motion        (zero_motion),
    .hold               (part_mbist_hold),
    .motion_valid       (motion_valid),
    .motion_ready       (motion_ready),
    .motion_data        (motion_data),
    .request_valid      (mot_req_valid),
    .request_ready      (mot_req_ready),
    .request_azimuth    (mot_req_azimuth),
    .request_revolution (mot_req_rev),
    .request_word       (mot_req_word),
    .answer_valid       (mot_ans_valid),
    .answer_shift       (mot_ans_shift),
    .answer_offset      (mot_ans_offset),
    .answer_enable      (mot_ans_enable),
    .command_valid      (command_valid && command_open),
    .command_register   (command_register),
    .command_data       (command_data),
    .command_ready      (command_ready),
    .bist_en            (cosine_bist_en),
    .bist_men           (cosine_bist_men),
    .bist_wen           (cosine_bist_wen),
    .bist_ren           (cosine_bist_ren),
    .bist_addr          (cosine_bist_addr),
    .bist_din           (cosine_bist_din),
    .bist_read_data     (cosine_bist_read_data),
    .cos_valid          (cos_valid),
    .words_held         (words_held),
    .answering          (motion_busy)
  );

  // Packets in partition order, on phase 1
  stream_merger u_merger (
    .clk         (phase_clk[1]),
    .rst_n       (core_rst_n),
    .restart     (restart),
    .test_mode   (test_mode),
    .code_valid  (code_valid),
    .code_ready  (code_ready),
    .code_data   (code_data),
    .code_last   (code_last),
    .hold        (part_mbist_hold),
    .part_idle   (part_mbist_idle),
    .write_space (write_space),
    .write_valid (write_valid),
    .write_data  (write_data),
    .idle        (merger_idle)
  );

  // Output buffer and the coded port, on phase 2
  output_fifo u_fifo (
    .clk                 (phase_clk[2]),
    .rst_n               (core_rst_n),
    .shift_mode          (shift_mode),
    .test_mode           (test_mode),
    .write_valid         (write_valid),
    .write_data          (write_data),
    .write_space         (write_space),
    .coded_valid         (coded_valid),
    .coded_ready         (coded_ready),
    .coded_data          (coded_data),
    .coded_last          (coded_last),
    .empty               (fifo_empty),
    .bist_en             (fifo_bist_en),
    .bist_write_men      (fifo_bist_write_men),
    .bist_write_wen      (fifo_bist_write_wen),
    .bist_write_addr     (fifo_bist_write_addr),
    .bist_write_data     (fifo_bist_write_data),
    .bist_read_men       (fifo_bist_read_men),
    .bist_read_ren       (fifo_bist_read_ren),
    .bist_read_addr      (fifo_bist_read_addr),
    .bist_read_data_low  (fifo_bist_read_data_low),
    .bist_read_data_high (fifo_bist_read_data_high)
  );

  // Top ring node, between partitions 1 and 2, core side on phase 3
  ring_node #(
    .TOP (1'b1)
  ) u_ring (
    .ring_clk         (ring_domain_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .clk              (phase_clk[3]),
    .rst_n            (core_rst_n),
    .core_rst_n_async (rst_n),
    .test_mode        (test_mode),
    .node_id          (3'd4),
    .in_data          (ring_part1_data),
    .in_valid         (ring_part1_valid),
    .out_data         (ring_top_data),
    .out_valid        (ring_top_valid),
    .ctrl_flag        (zero_motion),
    .status           ({words_held, 1'b0, mbist_running, 1'b0, cos_valid}),
    .command_valid    (command_valid),
    .command_register (command_register),
    .command_data     (command_data),
    .command_ready    (command_ready && command_open)
  );

  // Test access port, on the test clock and not scanned
  jtag_tap u_tap (
    .jtag_tck          (jtag_tck),
    .jtag_trst_n       (jtag_trst_n),
    .jtag_tms          (jtag_tms),
    .jtag_tdi          (jtag_tdi),
    .jtag_tdo          (jtag_tdo),
    .test_mode         (test_mode),
    .mbist_request     (mbist_request),
    .mbist_acknowledge (mbist_acknowledge),
    .mbist_running     (mbist_running),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  // The data path is idle for BIST when every partition is held and empty, and nothing is left
  // on the code streams, in the merger, in the output buffer or in the motion pipeline
  assign datapath_idle = (&part_mbist_idle) && merger_idle && fifo_empty && !motion_busy;

  // BIST of all 19 SRAMs, on phase 3
  mbist_controller u_mbist (
    .clk                      (phase_clk[3]),
    .rst_n                    (core_rst_n),
    .mbist_request            (mbist_request),
    .mbist_acknowledge        (mbist_acknowledge),
    .running                  (mbist_running),
    .done                     (mbist_done),
    .fail                     (mbist_fail),
    .restart                  (restart),
    .part_mbist_hold          (part_mbist_hold),
    .part_mbist_start         (part_mbist_start),
    .part_mbist_done          (part_mbist_done),
    .part_mbist_fail          (part_mbist_fail),
    .datapath_idle            (datapath_idle),
    .cosine_bist_en           (cosine_bist_en),
    .cosine_bist_men          (cosine_bist_men),
    .cosine_bist_wen          (cosine_bist_wen),
    .cosine_bist_ren          (cosine_bist_ren),
    .cosine_bist_addr         (cosine_bist_addr),
    .cosine_bist_din          (cosine_bist_din),
    .cosine_bist_read_data    (cosine_bist_read_data),
    .fifo_bist_en             (fifo_bist_en),
    .fifo_bist_write_men      (fifo_bist_write_men),
    .fifo_bist_write_wen      (fifo_bist_write_wen),
    .fifo_bist_write_addr     (fifo_bist_write_addr),
    .fifo_bist_write_data     (fifo_bist_write_data),
    .fifo_bist_read_men       (fifo_bist_read_men),
    .fifo_bist_read_ren       (fifo_bist_read_ren),
    .fifo_bist_read_addr      (fifo_bist_read_addr),
    .fifo_bist_read_data_low  (fifo_bist_read_data_low),
    .fifo_bist_read_data_high (fifo_bist_read_data_high)
  );

endmodule
