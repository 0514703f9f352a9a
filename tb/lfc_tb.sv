// Markdale-LFC block testbench
`timescale 1ns / 1ps

module lfc_tb;

  // Scene limits
  localparam int SLOTS = 2;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_WORDS = 262144;
  localparam int MAX_MOTION = 256;
  localparam int MAX_COLUMNS = 4096;
  localparam int TABLE_SIZE = 1024;

  // Register map
  localparam int TOP_NODE = 4;
  localparam logic [7:0] ID_REGISTER = 8'h00;
  localparam logic [7:0] CTRL_REGISTER = 8'h01;
  localparam logic [7:0] STATUS_REGISTER = 8'h02;
  localparam logic [7:0] COS_ADDR_REGISTER = 8'h03;
  localparam logic [7:0] COS_DATA_REGISTER = 8'h04;
  localparam logic [7:0] COS_VALID_REGISTER = 8'h05;

  // JTAG instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;

  // Minimum reset low times
  localparam real CORE_RESET_MINIMUM = 200.0;
  localparam real RING_RESET_MINIMUM = 200.0;
  localparam real JTAG_RESET_MINIMUM = 160.0;

  // The ring nodes take input from the fifth ring_clk edge after a ring reset, and the TAP
  // ignores TMS on the first two TCK edges after its reset, which is held high for three
  localparam int RING_RELEASE_EDGES = 5;
  localparam int TAP_RELEASE_CYCLES = 3;
  localparam int TAP_IGNORED_EDGES = 2;

  // Ring answers
  localparam logic [7:0] ACK = 8'h80;
  localparam logic [7:0] ERR = 8'h40;
  localparam int RESULT_SLOTS = 4096;

  // Clocks
  localparam real RING_PERIOD = 50.0;
  localparam real JTAG_PERIOD = 40.0;
  localparam real DONE_VIEW_AGE = 3.0 * JTAG_PERIOD;

  // Columns of the first revolution left out of the throughput figure while the pipeline fills
  localparam int STARTUP_COLUMNS = 16;

  // Columns after which the temporal predictor may be used
  localparam int TEMPORAL_COLUMNS = 1028;

  // Partition whose temporal_off the temporal_off run sets, as in the name of its expected stream
  localparam int OFF_PARTITION = 1;

  // Core cycles after a core reset in which ready may stay low, plus one for the edge on which
  // the release is seen; a pixel port may then wait 16/LANES cycles more for its pacing slot
  localparam int RELEASE_CYCLES = 4;

  // Core cycles of a ring-to-core write, from its first byte to the end of the handshake,
  // that the reset sweep covers
  localparam int SWEEP_CYCLES = 72;

  // March C- on 1,024 words takes ten operations a word; the bound on the time until the TAP
  // sees a run done leaves room for its polling
  localparam int MARCH_CYCLES = 10240;
  localparam int BIST_LIMIT_CYCLES = 13000;

  // Core cycles from the last pixK_ready high before a BIST run of the idle block to the first
  // after it
  localparam int IDLE_RUN_CYCLES = 10253;

  // Words queued behind a stalled output when BIST is requested, and the stall after it
  localparam int QUEUED_WORDS = 300;
  localparam int STALL_AFTER_REQUEST = 1500;

  // Azimuth of revolution 2 at which bist_mid requests BIST, and the cycles for which it holds
  // partition 0 back before, about ten columns
  localparam int MID_AZIMUTH = 500;
  localparam int HOLD_BACK_CYCLES = 320;

  // Phase counter periods checked in each scan step, and ready bursts in the stalls run
  localparam int PHASE_STEPS = 16;
  localparam int BURSTS = 12;

  // Shift steps of the random shift in the scan run: enough to fill the longest chain (1,144
  // flops), then the window over which the shift power is measured
  localparam int SHIFT_FILL_STEPS = 1200;
  localparam int SHIFT_WINDOW_STEPS = 256;

  // Core cycles for a BIST request to cross from the TAP and close the pixel ports
  localparam int BIST_CLOSE_CYCLES = 20;

  // Every pixK_ready and motion_ready is low in each core cycle that starts more than this many
  // cycles after the falling edge of TCK in Update-DR of a BIST request
  localparam int BIST_CLOSE_LIMIT = 6;

  // Core cycles within which a request must start its run once the block has only columns left
  // that a source has begun and not finished
  localparam int RUN_START_LIMIT = 4000;

  // Packets of every partition sent before a request against traffic
  localparam int BEGUN_PACKETS = 8;

  // Core cycles without a beat taken after which a stalled output has closed the pixel ports
  localparam int BACKED_UP_CYCLES = 256;

  // Core reset during a run started with TCK stopped: its point in the run, its length, the
  // cycles for which the block must then stay available, and the wait with TCK stopped between
  // the end of a run and the reset
  localparam int RESET_INTO_RUN = 1000;
  localparam real RUN_RESET_LENGTH = 250.0;
  localparam int AVAILABLE_CYCLES = 2000;
  localparam int STOPPED_WAIT_CYCLES = 30000;

  // Core cycles for which the block must stay available after a reset that ends a request before
  // its run, longer than a run of the idle block
  localparam int NO_RUN_CYCLES = IDLE_RUN_CYCLES + 64;

  // Core cycles of a stalled drain before the core reset that ends it
  localparam int RESET_INTO_DRAIN = 1000;

  // Core cycles from the transfer of a late motion word to pixK_ready high at every partition
  // that waits for it at azimuth 0
  localparam int MOTION_WAKE_CYCLES = 12;

  // Partition that the resync scene resynchronizes while the others stay in their revolution
  localparam int RESYNC_PARTITION = 2;

  // Core cycles in which a pixel port with beats on offer must take one, and a partition with
  // columns taken must send a packet, while coded_ready is high and a motion word is on offer.
  // A port takes a beat every 16/LANES cycles and waits at most 12 for a word.
  localparam int LIVENESS_CYCLES = 2048;

  // Source, sink and motion modes
  localparam int IDLE = 0;
  localparam int SCENE = 1;
  localparam int JUNK = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURST = 3;

  // Cycles of a ready burst after which the output must send a word in every cycle, as long as
  // the block holds more words than a few packets still being coded
  localparam int BURST_SETTLE = 4;
  localparam int BURST_QUEUE = 64;

  // Settings
  real    clk_period = 9.708;
  string  test_name = "workload";
  string  cases_folder = "tests/cases";
  int     seed = 1;
  real    watchdog_ns = 1.0e6;
  int     errors = 0;
  int     printed = 0;

  // Clocks, with start offsets that share no period
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  longint cycle = 0;
  real last_clk_edge = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 9.708;
    end
    #1.37;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #7.77;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // TCK stays low while tck_stopped is set and resumes on its own grid
  bit tck_stopped = 1'b0;

  initial begin
    #13.13;
    forever begin
      #(JTAG_PERIOD / 2.0);
      jtag_tck = tck_stopped ? 1'b0 : ~jtag_tck;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clk_edge <= $realtime;
  end

  // Block ports
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        jtag_trst_n = 1'b1;
  logic [3:0]  pix_valid = 4'h0;
  logic [63:0] pix_data [4];
  logic [3:0]  pix_first = 4'h0;
  wire  [3:0]  pix_ready;
  wire         coded_valid;
  logic        coded_ready = 1'b0;
  wire  [63:0] coded_data;
  wire         coded_last;
  logic        motion_valid = 1'b0;
  wire         motion_ready;
  logic [31:0] motion_data = 32'h0;
  wire  [7:0]  ring_in_data;
  wire         ring_in_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire         jtag_tms;
  wire         jtag_tdi;
  wire         jtag_tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;
  wire  [19:0] scan_out;
  wire  [1:0]  scan_phase;

  initial begin
    for (int k = 0; k < 4; k++) begin
      pix_data[k] = 64'h0;
    end
  end

  // Delay every clocked input by a hold time after the edge that sets it. The block clocks its
  // flops through clock gates and muxes, so an input that changed on the bench's own edge would
  // reach some of them on that same edge.
  localparam real INPUT_HOLD = 1.0;

  wire [3:0]  port_pix_valid;
  wire [63:0] port_pix_data [4];
  wire [3:0]  port_pix_first;
  wire        port_coded_ready;
  wire        port_motion_valid;
  wire [31:0] port_motion_data;
  wire [7:0]  port_ring_in_data;
  wire        port_ring_in_valid;
  wire        port_jtag_tms;
  wire        port_jtag_tdi;
  wire        port_test_mode;
  wire        port_scan_en;
  wire [19:0] port_scan_in;

  assign #(INPUT_HOLD) port_pix_valid = pix_valid;
  assign #(INPUT_HOLD) port_pix_data[0] = pix_data[0];
  assign #(INPUT_HOLD) port_pix_data[1] = pix_data[1];
  assign #(INPUT_HOLD) port_pix_data[2] = pix_data[2];
  assign #(INPUT_HOLD) port_pix_data[3] = pix_data[3];
  assign #(INPUT_HOLD) port_pix_first = pix_first;
  assign #(INPUT_HOLD) port_coded_ready = coded_ready;
  assign #(INPUT_HOLD) port_motion_valid = motion_valid;
  assign #(INPUT_HOLD) port_motion_data = motion_data;
  assign #(INPUT_HOLD) port_ring_in_data = ring_in_data;
  assign #(INPUT_HOLD) port_ring_in_valid = ring_in_valid;
  assign #(INPUT_HOLD) port_jtag_tms = jtag_tms;
  assign #(INPUT_HOLD) port_jtag_tdi = jtag_tdi;
  assign #(INPUT_HOLD) port_test_mode = test_mode;
  assign #(INPUT_HOLD) port_scan_en = scan_en;
  assign #(INPUT_HOLD) port_scan_in = scan_in;

  // Give the bank models the test mode that reaches the block
  always @(port_test_mode) begin
    kit_sram_bench::test_mode = port_test_mode === 1'b1;
  end

  lfc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix0_valid     (port_pix_valid[0]),
    .pix0_ready     (pix_ready[0]),
    .pix0_data      (port_pix_data[0]),
    .pix0_first     (port_pix_first[0]),
    .pix1_valid     (port_pix_valid[1]),
    .pix1_ready     (pix_ready[1]),
    .pix1_data      (port_pix_data[1]),
    .pix1_first     (port_pix_first[1]),
    .pix2_valid     (port_pix_valid[2]),
    .pix2_ready     (pix_ready[2]),
    .pix2_data      (port_pix_data[2]),
    .pix2_first     (port_pix_first[2]),
    .pix3_valid     (port_pix_valid[3]),
    .pix3_ready     (pix_ready[3]),
    .pix3_data      (port_pix_data[3]),
    .pix3_first     (port_pix_first[3]),
    .coded_valid    (coded_valid),
    .coded_ready    (port_coded_ready),
    .coded_data     (coded_data),
    .coded_last     (coded_last),
    .motion_valid   (port_motion_valid),
    .motion_ready   (motion_ready),
    .motion_data    (port_motion_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (port_ring_in_data),
    .ring_in_valid  (port_ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (port_jtag_tms),
    .jtag_tdi       (port_jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .test_mode      (port_test_mode),
    .scan_en        (port_scan_en),
    .scan_in        (port_scan_in),
    .scan_out       (scan_out),
    .scan_phase     (scan_phase)
  );

  lfc_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  lfc_tb_tap u_tap (
    .jtag_tck (jtag_tck),
    .jtag_tms (jtag_tms),
    .jtag_tdi (jtag_tdi),
    .jtag_tdo (jtag_tdo)
  );

  // Report one failed check
  function automatic void fail(input string message);
    errors++;
    if (printed < 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
      printed++;
    end
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Scenes
  logic [67:0] beat_store   [SLOTS * 4 * MAX_BEATS];
  logic [67:0] word_store   [SLOTS * MAX_WORDS];
  logic [31:0] motion_store [SLOTS * MAX_MOTION];
  logic [15:0] cos_store    [SLOTS * TABLE_SIZE];
  logic [67:0] beat_stage   [MAX_BEATS + 1];
  logic [67:0] word_stage   [MAX_WORDS + 1];
  logic [32:0] motion_stage [MAX_MOTION + 1];
  logic [16:0] cos_stage    [TABLE_SIZE + 1];
  logic [32:0] meta_stage   [16];
  int          packet_start [SLOTS][4][MAX_COLUMNS];

  string scene_name        [SLOTS];
  int    scene_columns     [SLOTS];
  int    scene_motion      [SLOTS];
  int    scene_words       [SLOTS];
  int    scene_zero_motion [SLOTS];
  int    scene_load_cos    [SLOTS];
  int    scene_lanes       [SLOTS];
  int    scene_cos_valid   [SLOTS];
  int    scene_junk        [SLOTS];
  int    lanes = 4;

  function automatic int scene_beats(input int slot);
    return 4 * scene_columns[slot] + scene_junk[slot];
  endfunction

  function automatic int beat_interval();
    return 16 / lanes;
  endfunction

  // Note where each packet of the expected stream starts
  task automatic index_packets(input int slot);
    int count [4];
    bit header;
    int partition;
    for (int k = 0; k < 4; k++) begin
      count[k] = 0;
    end
    header = 1'b1;
    for (int i = 0; i < scene_words[slot]; i++) begin
      if (header) begin
        partition = word_store[slot * MAX_WORDS + i][63:62];
        if (count[partition] < MAX_COLUMNS) begin
          packet_start[slot][partition][count[partition]] = i;
        end
        count[partition]++;
      end
      header = word_store[slot * MAX_WORDS + i][64];
    end
    for (int k = 0; k < 4; k++) begin
      if (count[k] != scene_columns[slot]) begin
        scene_error($sformatf("scene %s: the expected words hold %0d packets of partition %0d, expected %0d",
                              scene_name[slot], count[k], k, scene_columns[slot]));
      end
    end
  endtask

  // Stop the run when a scene cannot be read, since no later check would mean anything
  task automatic scene_error(input string message);
    fail(message);
    finish_run();
  endtask

  // Read one scene from its folder
  task automatic load_scene(input int slot, input string name, input string expect_file = "expect.hex");
    string folder;
    int beats;
    folder = {cases_folder, "/", name};
    scene_name[slot] = name;
    $display("scene %s: reading %s", name, folder);

    // Read meta.hex
    for (int i = 0; i < 16; i++) begin
      meta_stage[i] = {1'b1, 32'h0};
    end
    $readmemh({folder, "/meta.hex"}, meta_stage);
    for (int i = 0; i < 8; i++) begin
      if (meta_stage[i][32]) begin
        scene_error($sformatf("scene %s: meta.hex has fewer than 8 values", name));
      end
    end
    scene_columns[slot] = meta_stage[0][31:0];
    scene_motion[slot] = meta_stage[1][31:0];
    scene_words[slot] = meta_stage[2][31:0];
    scene_zero_motion[slot] = meta_stage[3][31:0];
    scene_load_cos[slot] = meta_stage[4][31:0];
    scene_lanes[slot] = meta_stage[5][31:0];
    scene_cos_valid[slot] = meta_stage[6][31:0];
    scene_junk[slot] = meta_stage[7][31:0];
    beats = scene_beats(slot);
    $display("scene %s: %0d columns, %0d motion words, %0d words, zero_motion %0d, table %0d, LANES %0d, cos_valid %0d, %0d junk beats",
             name, scene_columns[slot], scene_motion[slot], scene_words[slot], scene_zero_motion[slot],
             scene_load_cos[slot], scene_lanes[slot], scene_cos_valid[slot], scene_junk[slot]);
    if (scene_columns[slot] < 1 || scene_columns[slot] > MAX_COLUMNS || beats > MAX_BEATS) begin
      scene_error($sformatf("scene %s: %0d columns do not fit the bench", name, scene_columns[slot]));
    end
    if (scene_words[slot] < 2 || scene_words[slot] > MAX_WORDS || scene_motion[slot] > MAX_MOTION) begin
      scene_error($sformatf("scene %s: word or motion count out of range", name));
    end
    if (scene_lanes[slot] != 2 && scene_lanes[slot] != 4) begin
      scene_error($sformatf("scene %s: LANES %0d is neither 2 nor 4", name, scene_lanes[slot]));
    end
    lanes = scene_lanes[slot];

    // Read pix0.hex to pix3.hex
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i <= MAX_BEATS; i++) begin
        beat_stage[i] = {1'b1, 67'h0};
      end
      $readmemh($sformatf("%s/pix%0d.hex", folder, k), beat_stage);
      for (int i = 0; i < beats; i++) begin
        if (beat_stage[i][67:65] != 3'b000) begin
          scene_error($sformatf("scene %s: pix%0d.hex has %0d beats, expected %0d", name, k, i, beats));
        end
        beat_store[(slot * 4 + k) * MAX_BEATS + i] = beat_stage[i];
      end
      if (beat_stage[beats][67] == 1'b0) begin
        scene_error($sformatf("scene %s: pix%0d.hex has more than %0d beats", name, k, beats));
      end
      if (beat_stage[scene_junk[slot]][64] != 1'b1) begin
        scene_error($sformatf("scene %s: beat %0d of pix%0d.hex does not carry first", name, scene_junk[slot], k));
      end
    end

    // Read the expected words
    for (int i = 0; i <= MAX_WORDS; i++) begin
      word_stage[i] = {1'b1, 67'h0};
    end
    $readmemh({folder, "/", expect_file}, word_stage);

    // Count the words of a second stream, since meta.hex gives the count of expect.hex alone
    if (expect_file != "expect.hex") begin
      scene_words[slot] = 0;
      while (scene_words[slot] < MAX_WORDS && word_stage[scene_words[slot]][67] == 1'b0) begin
        scene_words[slot]++;
      end
      $display("scene %s: %s holds %0d words", name, expect_file, scene_words[slot]);
      if (scene_words[slot] < 2 || scene_words[slot] >= MAX_WORDS) begin
        scene_error($sformatf("scene %s: %s holds %0d words", name, expect_file, scene_words[slot]));
      end
    end

    for (int i = 0; i < scene_words[slot]; i++) begin
      if (word_stage[i][67:65] != 3'b000) begin
        scene_error($sformatf("scene %s: %s has %0d words, expected %0d", name, expect_file, i, scene_words[slot]));
      end
      word_store[slot * MAX_WORDS + i] = word_stage[i];
    end
    if (word_stage[scene_words[slot]][67] == 1'b0) begin
      scene_error($sformatf("scene %s: %s has more than %0d words", name, expect_file, scene_words[slot]));
    end
    if (word_stage[scene_words[slot] - 1][64] != 1'b1) begin
      scene_error($sformatf("scene %s: the last word of %s does not carry last", name, expect_file));
    end
    index_packets(slot);

    // Read motion.hex
    if (scene_motion[slot] > 0) begin
      for (int i = 0; i <= MAX_MOTION; i++) begin
        motion_stage[i] = {1'b1, 32'h0};
      end
      $readmemh({folder, "/motion.hex"}, motion_stage);
      for (int i = 0; i < scene_motion[slot]; i++) begin
        if (motion_stage[i][32]) begin
          scene_error($sformatf("scene %s: motion.hex has %0d words, expected %0d", name, i, scene_motion[slot]));
        end
        motion_store[slot * MAX_MOTION + i] = motion_stage[i][31:0];
      end
    end

    // Read cos.hex
    if (scene_load_cos[slot] != 0) begin
      for (int i = 0; i <= TABLE_SIZE; i++) begin
        cos_stage[i] = {1'b1, 16'h0};
      end
      $readmemh({folder, "/cos.hex"}, cos_stage);
      for (int i = 0; i < TABLE_SIZE; i++) begin
        if (cos_stage[i][16]) begin
          scene_error($sformatf("scene %s: cos.hex has %0d entries, expected 1024", name, i));
        end
        cos_store[slot * TABLE_SIZE + i] = cos_stage[i][15:0];
      end
    end
  endtask

  // Pixel sources
  // An index below zero stands for a junk beat that the bench adds ahead of the scene.
  int          source_mode          [4];
  int          source_slot          [4];
  int          source_index         [4];
  int          source_next_slot     [4];
  int          source_restart_after [4];
  int          source_extra         [4];
  int          source_gap           [4];
  int          source_pause         [4];
  int          source_pause_left    [4];
  bit          source_drop          [4];
  bit          source_stop          [4];
  bit          source_cut           [4];
  int          source_cut_beat      [4];
  bit          source_held          [4];
  bit          source_random_first  [4];
  logic [31:0] source_random        [4];
  int          offered_mode         [4];
  int          offered_slot         [4];
  int          offered_index        [4];
  longint      last_accept          [4];
  bit          accepted_any         [4];
  int          accepted_beats       [4];
  int          accepted_position    [4];
  int          new_columns          [4];
  int          scene_column         [4];
  int          columns_taken        [4];
  longint      column_start         [SLOTS][4][MAX_COLUMNS];
  real         last_accept_time = -1.0;
  real         last_column_time = -1.0;
  real         last_coded_valid_time = -1.0;
  longint      release_cycle = -1;
  bit          release_pending [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      source_mode[k] = IDLE;
      source_slot[k] = 0;
      source_index[k] = 0;
      source_next_slot[k] = -1;
      source_restart_after[k] = -1;
      source_extra[k] = 0;
      source_gap[k] = 0;
      source_pause[k] = 0;
      source_pause_left[k] = 0;
      source_drop[k] = 1'b0;
      source_stop[k] = 1'b0;
      source_cut[k] = 1'b0;
      source_cut_beat[k] = 2;
      source_held[k] = 1'b0;
      source_random_first[k] = 1'b0;
      source_random[k] = 32'h1234_5678 + k;
      offered_mode[k] = IDLE;
      offered_slot[k] = 0;
      offered_index[k] = 0;
      last_accept[k] = 0;
      accepted_any[k] = 1'b0;
      accepted_beats[k] = 0;
      accepted_position[k] = -1;
      new_columns[k] = 0;
      scene_column[k] = -1;
      columns_taken[k] = 0;
      release_pending[k] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int c = 0; c < MAX_COLUMNS; c++) begin
          column_start[slot][k][c] = 0;
        end
      end
    end
  end

  // Note a beat taken by partition k
  task automatic accept_beat(input int k);
    int position;
    int column;
    if (accepted_any[k] && cycle - last_accept[k] < beat_interval() && rst_n) begin
      fail($sformatf("pix%0d took beats %0d cycles apart, pacing allows one every %0d", k, cycle - last_accept[k],
                     beat_interval()));
    end
    if (release_pending[k]) begin
      release_pending[k] = 1'b0;
      if (cycle - release_cycle >= RELEASE_CYCLES + beat_interval()) begin
        fail($sformatf("pix%0d took its first beat %0d cycles after the core reset ended", k, cycle - release_cycle));
      end
    end
    last_accept[k] = cycle;
    accepted_any[k] = 1'b1;
    accepted_beats[k]++;
    accepted_position[k] = -1;
    last_accept_time = $realtime;
    if (offered_mode[k] == SCENE && offered_index[k] >= scene_junk[offered_slot[k]]) begin
      position = (offered_index[k] - scene_junk[offered_slot[k]]) % 4;
      column = (offered_index[k] - scene_junk[offered_slot[k]]) / 4;
      accepted_position[k] = position;
      if (position == 0) begin
        new_columns[k]++;
        scene_column[k] = column;
        last_column_time = $realtime;
        if (column < MAX_COLUMNS) begin
          column_start[offered_slot[k]][k][column] = cycle;
        end
      end
      if (position == 3) begin
        columns_taken[k] = column + 1;
      end
    end
  endtask

  // Put the next beat of partition k on its port
  task automatic offer_beat(input int k);
    int slot;
    logic [67:0] beat;
    source_random[k] = next_random(source_random[k]);
    if (source_mode[k] == IDLE) begin
      pix_valid[k] <= 1'b0;
      return;
    end
    if (source_random[k] % 1000 < source_gap[k]) begin
      pix_valid[k] <= 1'b0;
      return;
    end

    // Pause for several beat slots, so that a column's later beats come long after its first
    if (source_pause_left[k] > 0) begin
      source_pause_left[k]--;
      pix_valid[k] <= 1'b0;
      return;
    end
    if ((source_random[k] >> 10) % 1000 < source_pause[k]) begin
      source_pause_left[k] = 6 + (source_random[k] >> 20) % 40;
      pix_valid[k] <= 1'b0;
      return;
    end
    if (source_mode[k] == JUNK) begin
      pix_valid[k] <= 1'b1;
      pix_data[k] <= {source_random[k], next_random(source_random[k] ^ 32'h5A5A_0F0F)};
      pix_first[k] <= source_random_first[k] ? source_random[k][20] : 1'b0;
      offered_mode[k] <= JUNK;
      return;
    end

    // Stop at a column boundary
    if (source_stop[k] && (source_index[k] < scene_junk[source_slot[k]]
                           || (source_index[k] - scene_junk[source_slot[k]]) % 4 == 0)) begin
      source_stop[k] = 1'b0;
      source_mode[k] = IDLE;
      pix_valid[k] <= 1'b0;
      return;
    end

    // Hold back beat 2 of a column (or the beat set), once the beats before it have been taken
    if (source_cut[k] && source_index[k] >= scene_junk[source_slot[k]]
        && (source_index[k] - scene_junk[source_slot[k]]) % 4 == source_cut_beat[k]) begin
      source_held[k] = 1'b1;
      pix_valid[k] <= 1'b0;
      return;
    end

    // Restart the scene after the beats that finish a cut column
    if (source_restart_after[k] == 0) begin
      source_restart_after[k] = -1;
      source_index[k] = -source_extra[k];
    end

    // Move on to the next scene, leaving out its junk beats so that the first beat lands on beat 0
    slot = source_slot[k];
    if (source_index[k] >= scene_beats(slot)) begin
      if (source_next_slot[k] < 0) begin
        pix_valid[k] <= 1'b0;
        return;
      end
      slot = source_next_slot[k];
      source_slot[k] = slot;
      source_next_slot[k] = -1;
      source_index[k] = scene_junk[slot];
    end

    if (source_index[k] < 0) begin
      beat = {4'h0, source_random[k], next_random(source_random[k] ^ 32'hC3C3_A5A5)};
    end else begin
      beat = beat_store[(slot * 4 + k) * MAX_BEATS + source_index[k]];
    end

    pix_valid[k] <= 1'b1;
    pix_data[k] <= beat[63:0];
    pix_first[k] <= beat[64];
    offered_mode[k] <= SCENE;
    offered_slot[k] <= slot;
    offered_index[k] <= source_index[k];
    source_index[k]++;
    if (source_restart_after[k] > 0) begin
      source_restart_after[k]--;
    end
  endtask

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (pix_valid[k] && pix_ready[k]) begin
        accept_beat(k);
        offer_beat(k);
      end else if (source_drop[k]) begin
        source_drop[k] = 1'b0;
        pix_valid[k] <= 1'b0;
      end else if (!pix_valid[k]) begin
        offer_beat(k);
      end
    end
  end

  // Start every source at the beginning of a scene, with next_slot to follow by resynchronization
  task automatic sources_start(input int slot, input int next_slot);
    for (int k = 0; k < 4; k++) begin
      scene_column[k] = -1;
      columns_taken[k] = 0;
      source_mode[k] = SCENE;
      source_slot[k] = slot;
      source_index[k] = -source_extra[k];
      source_next_slot[k] = next_slot;
      source_restart_after[k] = -1;
      source_stop[k] = 1'b0;
      source_cut[k] = 1'b0;
      source_held[k] = 1'b0;
    end
  endtask

  // Finish the cut column and one more, then start the scene again
  task automatic sources_restart_after_column();
    int position;
    for (int k = 0; k < 4; k++) begin
      if (source_mode[k] != SCENE || source_index[k] < scene_junk[source_slot[k]]) begin
        source_restart_after[k] = 0;
      end else begin
        position = (source_index[k] - scene_junk[source_slot[k]]) % 4;
        source_restart_after[k] = (4 - position) % 4 + 4;
      end
    end
  endtask

  // Offer the beats that finish the column on each port, then no more, and no more motion words
  task automatic sources_stop();
    for (int k = 0; k < 4; k++) begin
      source_stop[k] = 1'b1;
    end
    motion_mode = IDLE;
  endtask

  function automatic bit sources_done();
    for (int k = 0; k < 4; k++) begin
      if (source_mode[k] == SCENE && (source_index[k] < scene_beats(source_slot[k]) || source_next_slot[k] >= 0
                                      || pix_valid[k])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Motion source
  int          motion_mode = IDLE;
  int          motion_slot = 0;
  int          motion_index = 0;
  bit          motion_enable = 1'b0;
  int          motion_limit = MAX_MOTION;
  bit          motion_restart = 1'b0;
  int          motion_accepted = 0;
  logic [31:0] motion_random = 32'h0BAD_5EED;
  longint      motion_release_cycle = -1;
  real         motion_taken_time = -1.0;

  // Pixel ports reopened by a late motion word
  bit          wake_armed = 1'b0;
  longint      wake_cycle = -1;
  longint      wake_latency [4] = '{4{-1}};

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (wake_cycle >= 0 && wake_latency[k] < 0 && pix_ready[k]) begin
        wake_latency[k] = cycle - wake_cycle;
      end
    end
  end

  always @(posedge clk) begin
    motion_random = next_random(motion_random);
    if (motion_valid && motion_ready) begin
      motion_accepted++;
      motion_taken_time = $realtime;
      if (wake_armed) begin
        wake_armed = 1'b0;
        wake_cycle = cycle;
      end
      if (motion_release_cycle >= 0) begin
        if (cycle - motion_release_cycle >= RELEASE_CYCLES) begin
          fail($sformatf("motion word taken %0d cycles after the core reset ended", cycle - motion_release_cycle));
        end
        motion_release_cycle = -1;
      end
    end
    if (motion_restart) begin
      motion_restart = 1'b0;
      motion_index = 0;
      motion_valid <= 1'b0;
    end else if (!motion_valid || motion_ready) begin
      if (motion_mode == JUNK) begin
        motion_valid <= 1'b1;
        motion_data <= motion_random;
      end else if (motion_mode == SCENE && motion_enable && motion_index < scene_motion[motion_slot]
                   && motion_index < motion_limit) begin
        motion_valid <= 1'b1;
        motion_data <= motion_store[motion_slot * MAX_MOTION + motion_index];
        motion_index++;
      end else begin
        motion_valid <= 1'b0;
      end
    end
  end

  // Coded sink
  int          ready_mode = READY_HIGH;
  int          ready_permille = 1000;
  bit          long_stalls = 1'b1;
  int          burst_low = 0;
  int          burst_high = 0;
  int          burst_phase = 0;
  int          burst_count = 0;
  int          burst_misses = 0;
  int          burst_checked = 0;
  int          stall_left = 0;
  logic [31:0] sink_random = 32'h0C0D_ED01;
  bit          sink_active = 1'b0;
  int          sink_slot = 0;
  int          sink_next_slot = -1;
  int          sink_index = 0;
  int          sink_chain_ready_mode = READY_HIGH;
  bit          sink_in_packet = 1'b0;
  int          sink_packet_left = 0;
  int          sink_packet_partition = 0;
  int          sink_packet_azimuth = 0;
  int          sink_next_partition = 0;
  int          sink_azimuth [4];
  int          sink_columns [4];
  bit          temporal_allowed = 1'b0;
  bit          temporal_off_set [4] = '{4{1'b0}};
  bit          waiting_word = 1'b0;
  logic [63:0] waiting_data = 64'h0;
  logic        waiting_last = 1'b0;
  int          words_received = 0;
  longint      first_word_cycle = -1;
  longint      last_word_cycle = -1;
  longint      ready_idle_cycles = 0;
  bit          count_idle = 1'b0;
  longint      packet_cycle [4] = '{4{0}};

  // Comparison packet by packet, each with the model's packet of its partition and column, for
  // a scene in which a partition resynchronizes
  bit          sink_by_partition = 1'b0;

  // Start comparing from the first word of a scene
  task automatic sink_restart(input int slot, input int next_slot);
    sink_active = 1'b1;
    sink_slot = slot;
    sink_next_slot = next_slot;
    sink_index = 0;
    sink_in_packet = 1'b0;
    sink_next_partition = 0;
    waiting_word = 1'b0;
    for (int k = 0; k < 4; k++) begin
      sink_azimuth[k] = 0;
      sink_columns[k] = 0;
    end
  endtask

  function automatic bit sink_done();
    if (sink_by_partition) begin
      for (int k = 0; k < 4; k++) begin
        if (sink_columns[k] < scene_columns[sink_slot]) begin
          return 1'b0;
        end
      end
      return sink_active;
    end
    return sink_active && sink_next_slot < 0 && sink_index >= scene_words[sink_slot];
  endfunction

  // Check a packet header against the rules of the interface
  task automatic check_header(input logic [63:0] data);
    int partition;
    int words;
    bit temporal;
    partition = data[63:62];
    words = data[50:46];
    temporal = data[51];
    sink_packet_partition = partition;
    sink_packet_azimuth = data[61:52];
    if (partition != sink_next_partition) begin
      fail($sformatf("packet of partition %0d where partition %0d was due", partition, sink_next_partition));
    end
    if (!sink_by_partition && data[61:52] != sink_azimuth[partition]) begin
      fail($sformatf("partition %0d packet for azimuth %0d where azimuth %0d was due", partition, data[61:52],
                     sink_azimuth[partition]));
    end
    if (!sink_by_partition && temporal != (temporal_allowed && !temporal_off_set[partition]
                                           && sink_columns[partition] >= TEMPORAL_COLUMNS)) begin
      fail($sformatf("partition %0d azimuth %0d: temporal bit %0d after %0d columns%s", partition, data[61:52], temporal,
                     sink_columns[partition], temporal_off_set[partition] ? " with temporal_off set" : ""));
    end
    if (words < 2) begin
      fail($sformatf("partition %0d azimuth %0d: header gives %0d words", partition, data[61:52], words));
    end
    if (data[13:0] != 14'h0 || (lanes == 2 && data[29:14] != 16'h0)) begin
      fail($sformatf("partition %0d azimuth %0d: header bits that must be zero are set: %h", partition, data[61:52], data));
    end
    sink_packet_left = words - 1;
  endtask

  // Compare one word with the model and follow the packet structure
  task automatic take_word(input logic [63:0] data, input logic last);
    logic [67:0] expected;
    int partition;
    words_received++;
    if (first_word_cycle < 0) begin
      first_word_cycle = cycle;
    end
    last_word_cycle = cycle;

    if (!sink_active) begin
      fail($sformatf("coded word %h while no word was due", data));
      return;
    end

    // Follow a resynchronization into the next scene
    if (sink_index >= scene_words[sink_slot] && sink_next_slot >= 0) begin
      sink_slot = sink_next_slot;
      sink_next_slot = -1;
      sink_index = 0;
      sink_next_partition = 0;
      ready_mode = sink_chain_ready_mode;
      for (int k = 0; k < 4; k++) begin
        sink_azimuth[k] = 0;
        sink_columns[k] = 0;
      end
      $display("scene %s: output follows at %0.1f ns", scene_name[sink_slot], $realtime);
    end
    // Find the model's packet of the partition and column that a header starts
    if (sink_by_partition && !sink_in_packet) begin
      partition = data[63:62];
      if (sink_columns[partition] >= scene_columns[sink_slot]) begin
        fail($sformatf("partition %0d sent a packet beyond the %0d columns of scene %s", partition,
                       scene_columns[sink_slot], scene_name[sink_slot]));
        sink_index = scene_words[sink_slot];
      end else begin
        sink_index = packet_start[sink_slot][partition][sink_columns[partition]];
      end
    end
    if (sink_index >= scene_words[sink_slot]) begin
      fail($sformatf("coded word %h beyond the %0d words of scene %s", data, scene_words[sink_slot], scene_name[sink_slot]));
      return;
    end

    // Compare the word
    expected = word_store[sink_slot * MAX_WORDS + sink_index];
    if (data != expected[63:0] || last != expected[64]) begin
      fail($sformatf("scene %s word %0d (partition %0d azimuth %0d): got %h last %0d, expected %h last %0d",
                     scene_name[sink_slot], sink_index, sink_in_packet ? sink_packet_partition : int'(data[63:62]),
                     sink_in_packet ? sink_packet_azimuth : int'(data[61:52]), data, last, expected[63:0],
                     expected[64]));
    end
    sink_index++;

    // Packet structure
    if (!sink_in_packet) begin
      check_header(data);
      sink_in_packet = 1'b1;
      if (last) begin
        fail("coded_last on a header word");
      end
    end else begin
      sink_packet_left--;
      if (last != (sink_packet_left == 0)) begin
        fail($sformatf("partition %0d azimuth %0d: coded_last %0d with %0d words of the header's count left",
                       sink_packet_partition, sink_packet_azimuth, last, sink_packet_left));
      end
    end
    if (last) begin
      sink_in_packet = 1'b0;
      packet_cycle[sink_packet_partition] = cycle;
      sink_azimuth[sink_packet_partition] = (sink_packet_azimuth + 1) % 1024;
      sink_columns[sink_packet_partition]++;
      sink_next_partition = (sink_packet_partition + 1) % 4;
    end
  endtask

  always @(posedge clk) begin
    sink_random = next_random(sink_random);

    // Hold rule of the coded port. In test mode the port carries whatever the chains shift
    // through its flops, so it is not watched.
    if (waiting_word && rst_n && !port_test_mode) begin
      if (!coded_valid) begin
        fail("coded_valid fell before the word was taken");
      end else if (coded_data != waiting_data || coded_last != waiting_last) begin
        fail("coded_data changed before the word was taken");
      end
    end
    waiting_word = coded_valid && !coded_ready && rst_n && !port_test_mode;
    waiting_data = coded_data;
    waiting_last = coded_last;

    if (ready_mode == READY_BURST && burst_phase > burst_low + BURST_SETTLE && coded_ready
        && words_queued() >= BURST_QUEUE) begin
      burst_checked++;
      if (!coded_valid) begin
        burst_misses++;
      end
    end

    // A packet leaves whole: once its header is out, its words follow in every cycle that
    // coded_ready is high
    if (sink_in_packet && coded_ready && !coded_valid && rst_n && !port_test_mode) begin
      fail($sformatf("partition %0d azimuth %0d: coded_valid low inside the packet while coded_ready was high",
                     sink_packet_partition, sink_packet_azimuth));
    end
    if (coded_valid && coded_ready && !port_test_mode) begin
      take_word(coded_data, coded_last);
    end else if (coded_ready && count_idle && first_word_cycle >= 0 && !sink_done()) begin
      ready_idle_cycles++;
    end
    if (coded_valid) begin
      last_coded_valid_time = $realtime;
    end

    // Drive coded_ready
    case (ready_mode)
      READY_HIGH: begin
        coded_ready <= 1'b1;
      end
      READY_LOW: begin
        coded_ready <= 1'b0;
      end
      READY_BURST: begin
        burst_phase++;
        if (burst_phase > burst_low + burst_high) begin
          burst_phase = 1;
          burst_count++;
        end
        coded_ready <= burst_phase > burst_low;
      end
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          coded_ready <= 1'b0;
        end else if (long_stalls && sink_random % 1000 < 4) begin
          stall_left = 40 + (sink_random >> 12) % 400;
          coded_ready <= 1'b0;
        end else begin
          coded_ready <= ((sink_random >> 16) % 1000) < ready_permille;
        end
      end
    endcase
  end

  // Reset rules
  bit reset_checks = 1'b0;

  always @(posedge clk) begin
    if (reset_checks && !rst_n) begin
      if (pix_ready != 4'h0) begin
        fail($sformatf("pixK_ready %b during a core reset", pix_ready));
      end
      if (motion_ready) begin
        fail("motion_ready high during a core reset");
      end
      if (coded_valid) begin
        fail("coded_valid high during a core reset");
      end
    end
  end

  // Closing and reopening of each pixel port
  // A port that waits for pixK_first is high every other cycle, so a low spell of more than two
  // cycles marks a reset, a BIST run or a stall.
  longint ready_high_cycle [4] = '{4{0}};
  longint ready_closed_cycle [4] = '{4{0}};
  longint ready_reopened_cycle [4] = '{4{0}};

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (pix_ready[k]) begin
        if (cycle - ready_high_cycle[k] > 2) begin
          ready_closed_cycle[k] = ready_high_cycle[k];
          ready_reopened_cycle[k] = cycle;
        end
        ready_high_cycle[k] = cycle;
      end
    end
  end

  // Closing of every pixel port and the motion port after a BIST request
  // Counted from the core cycle in which the falling edge of TCK in Update-DR lands. A port that
  // is high later than BIST_CLOSE_LIMIT cycles after it, and before a March test could have
  // ended, is late; the first port high after that marks the end of the run.
  bit         close_armed = 1'b0;
  longint     close_from = 0;
  longint     close_last_high = -1;
  longint     close_late_cycle = -1;
  longint     close_reopen_cycle = -1;

  always @(posedge clk) begin
    if (close_armed && cycle >= close_from && (pix_ready != 4'h0 || motion_ready)) begin
      if (cycle <= close_from + BIST_CLOSE_LIMIT) begin
        close_last_high = cycle;
      end else if (cycle <= close_from + BIST_CLOSE_LIMIT + MARCH_CYCLES) begin
        if (close_late_cycle < 0) begin
          close_late_cycle = cycle;
          fail($sformatf("pixK_ready %b and motion_ready %0d high %0d core cycles after the falling edge of TCK in Update-DR, the ports must close within %0d",
                         pix_ready, motion_ready, cycle - close_from, BIST_CLOSE_LIMIT));
        end
      end else begin
        close_reopen_cycle = cycle;
        close_armed = 1'b0;
      end
    end
  end

  // Phase of each pixel port in scan
  // A change of pixK_ready seen at an edge was made by the edge before, whose phase scan_phase
  // gave then. In shift that must be phase K. An idle port toggles its ready on every edge of
  // its clock, so in each capture it must change exactly twice, on the two pulses.
  bit         phase_checks = 1'b0;
  bit         phase_sampled = 1'b0;
  logic [3:0] phase_ready;
  logic [1:0] phase_edge;
  bit         phase_shift;
  bit         phase_capture;
  int         shift_changes [4];
  int         capture_changes [4];

  always @(posedge clk) begin
    if (phase_checks && phase_sampled && rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (pix_ready[k] != phase_ready[k]) begin
          if (phase_shift) begin
            shift_changes[k]++;
            if (phase_edge != 2'(k)) begin
              fail($sformatf("shift: pix%0d_ready changed on an edge of phase %0d", k, phase_edge));
            end
          end else if (phase_capture) begin
            capture_changes[k]++;
          end
        end
      end
    end
    phase_sampled = phase_checks && rst_n;
    phase_ready = pix_ready;
    phase_edge = scan_phase;
    phase_shift = port_test_mode && port_scan_en;
    phase_capture = port_test_mode && !port_scan_en;
  end

  // Check the pulses of one capture and start counting again
  task automatic check_capture_pulses(input string what);
    for (int k = 0; k < 4; k++) begin
      if (capture_changes[k] != 2) begin
        fail($sformatf("%s: pix%0d_ready changed on %0d edges, expected the 2 capture pulses", what, k,
                       capture_changes[k]));
      end
      capture_changes[k] = 0;
    end
  endtask

  // Watchdog
  initial begin
    forever begin
      #10000;
      if ($realtime >= watchdog_ns) begin
        $display("ERROR: watchdog at %0.1f ns in test %s: %0d of %0d words of scene %s", $realtime, test_name, sink_index,
                 scene_words[sink_slot], scene_name[sink_slot]);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Wait after a ring reset so that a frame driven now starts on the first edge that the nodes take
  task automatic wait_ring_release();
    repeat (RING_RELEASE_EDGES - 1) @(posedge ring_clk);
    #1;
  endtask

  // Wait until a number of words of the current scene have been compared
  task automatic wait_words(input int count, input int timeout);
    int waited;
    waited = 0;
    while (sink_index < count && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (sink_index < count) begin
      fail($sformatf("only %0d of %0d words of scene %s after %0d cycles", sink_index, count, scene_name[sink_slot],
                     timeout));
    end
  endtask

  // Wait until every partition has sent a number of packets of the current scene
  task automatic wait_columns(input int count, input int timeout);
    int waited;
    waited = 0;
    while (waited < timeout && (sink_columns[0] < count || sink_columns[1] < count || sink_columns[2] < count
                                || sink_columns[3] < count)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("scene %s: packets %0d %0d %0d %0d after %0d cycles, waited for %0d", scene_name[sink_slot],
                     sink_columns[0], sink_columns[1], sink_columns[2], sink_columns[3], timeout, count));
    end
  endtask

  // Wait until every partition has taken a number of columns whole at its port
  task automatic wait_taken(input int count, input int timeout);
    int waited;
    waited = 0;
    while (waited < timeout && (columns_taken[0] < count || columns_taken[1] < count || columns_taken[2] < count
                                || columns_taken[3] < count)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("columns taken %0d %0d %0d %0d after %0d cycles, waited for %0d", columns_taken[0],
                     columns_taken[1], columns_taken[2], columns_taken[3], timeout, count));
    end
  endtask

  // Words of the scene that the block holds: the stream up to the first packet of a column not
  // yet taken whole at its port, less the words already out
  function automatic int words_queued();
    int due;
    due = scene_words[sink_slot];
    for (int k = 0; k < 4; k++) begin
      if (columns_taken[k] < scene_columns[sink_slot] && packet_start[sink_slot][k][columns_taken[k]] < due) begin
        due = packet_start[sink_slot][k][columns_taken[k]];
      end
    end
    return due - sink_index;
  endfunction

  task automatic wait_queued(input int count, input int timeout);
    int waited;
    waited = 0;
    while (words_queued() < count && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (words_queued() < count) begin
      fail($sformatf("only %0d words queued after %0d cycles, waited for %0d", words_queued(), timeout, count));
    end
  endtask

  // Wait for the whole scene and the quiet after it
  task automatic wait_scene(input int timeout);
    int waited;
    waited = 0;
    while (!sink_done() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!sink_done()) begin
      fail($sformatf("scene %s: %0d of %0d words after %0d cycles; beats taken %0d %0d %0d %0d", scene_name[sink_slot],
                     sink_index, scene_words[sink_slot], timeout, accepted_beats[0], accepted_beats[1],
                     accepted_beats[2], accepted_beats[3]));
      return;
    end
    if (!sources_done()) begin
      fail($sformatf("scene %s: every word came out but beats are still waiting", scene_name[sink_slot]));
    end
    wait_cycles(200);
    $display("scene %s: %0d words compared at %0.1f ns", scene_name[sink_slot], sink_index, $realtime);
  endtask

  function automatic int scene_timeout(input int slot, input int slowdown);
    return slowdown * (scene_columns[slot] * 64 / scene_lanes[slot] + scene_words[slot]) + 20000;
  endfunction

  // Place an edge in the middle of a core cycle
  task automatic mid_cycle();
    @(posedge clk);
    #(clk_period * 0.45);
  endtask

  // Resets
  task automatic core_reset_assert(input int slot);
    rst_n = 1'b0;
    sink_restart(slot, -1);
    motion_restart = 1'b1;
    for (int k = 0; k < 4; k++) begin
      accepted_any[k] = 1'b0;
    end
  endtask

  // Release the core reset and check that waiting transfers go ahead at once
  task automatic core_reset_end();
    rst_n = 1'b1;
    release_cycle = cycle;
    motion_release_cycle = motion_valid ? cycle : -1;
    for (int k = 0; k < 4; k++) begin
      release_pending[k] = pix_valid[k];
    end
  endtask

  task automatic core_reset_release();
    mid_cycle();
    core_reset_end();
  endtask

  // Assert every reset before the first clock edge and release each after its own time
  // Flops behind a reset synchronizer that starts low see no reset edge and are cleared on
  // the first clock edge instead, so the checks start one edge of each clock later.
  task automatic power_on(input real core_low, input real ring_low, input real jtag_low);
    real asserted;
    #0.3;
    asserted = $realtime;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    sink_restart(0, -1);
    motion_restart = 1'b1;
    fork
      begin
        @(posedge clk);
        #0.1;
        reset_checks = 1'b1;
        #(asserted + core_low - $realtime);
        rst_n = 1'b1;
      end
      begin
        @(posedge ring_clk);
        #0.1;
        u_ring.armed = 1'b1;
        #(asserted + ring_low - $realtime);
        ring_rst_n = 1'b1;
      end
      begin
        #(jtag_low);
        jtag_trst_n = 1'b1;
      end
    join

    // Leave the reset synchronizers time to let go, since the first accesses here are not the
    // ones that test the first cycle after a reset
    fork
      wait_ring_cycles(RING_RELEASE_EDGES);
      repeat (TAP_RELEASE_CYCLES) @(posedge jtag_tck);
      wait_cycles(4);
    join
  endtask

  // Set up a scene over the ring: motion mode, cosine table and cos_valid
  task automatic configure(input int slot, input bit table_now);
    u_ring.write_check(TOP_NODE, CTRL_REGISTER, {15'h0, scene_zero_motion[slot] != 0}, "CTRL zero_motion");
    if (table_now && scene_load_cos[slot] != 0) begin
      load_table(slot);
    end
    if (table_now && scene_cos_valid[slot] != 0) begin
      set_cos_valid();
    end
    temporal_allowed = scene_zero_motion[slot] != 0 || (table_now && scene_cos_valid[slot] != 0);
  endtask

  task automatic set_cos_valid();
    int refused;
    u_ring.write_retry(TOP_NODE, COS_VALID_REGISTER, 16'h0001, 4, refused);
    wait_status(TOP_NODE, 16'h0001, 16'h0001, "cos_valid after the COS_VALID write");
  endtask

  // Read STATUS until it matches, since status bits pass through synchronizers
  task automatic wait_status(input int node, input logic [15:0] expected, input logic [15:0] mask, input string what);
    logic [15:0] value;
    for (int i = 0; i < 8; i++) begin
      u_ring.read_value(node, STATUS_REGISTER, value);
      if ((value & mask) == (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: node %0d STATUS reads %h, expected %h under mask %h", what, node, value, expected, mask));
  endtask

  // Load the cosine table with back-to-back COS_DATA frames
  // A frame answered with err had no effect, and the frames after it may have written the
  // wrong entries, so the load waits for every answer, sets COS_ADDR again and goes on from
  // the refused entry. Each refusal adds a gap cycle between the frames that follow.
  task automatic load_table(input int slot);
    int next;
    int refused;
    int busy;
    int resume;
    int frames;
    int spacing;
    int ids [$];
    int entries [$];
    logic [39:0] content;
    bit lost;
    int id;
    next = 0;
    busy = 0;
    frames = 0;
    spacing = 0;
    resume = -1;
    $display("table: loading 1024 entries over the ring at %0.1f ns", $realtime);
    u_ring.write_retry(TOP_NODE, COS_ADDR_REGISTER, 16'h0000, 8, refused);
    busy += refused;
    while (next < TABLE_SIZE || ids.size() > 0) begin
      if (next < TABLE_SIZE && resume < 0) begin
        wait_ring_cycles(spacing);
        u_ring.send(u_ring.make_frame(1'b1, TOP_NODE, COS_DATA_REGISTER, cos_store[slot * TABLE_SIZE + next]), 5, 1'b0,
                    1'b0, id);
        ids.push_back(id);
        entries.push_back(next);
        next++;
        frames++;
      end else begin
        @(posedge ring_clk);
      end
      while (ids.size() > 0 && u_ring.result_done[ids[0] % RESULT_SLOTS]) begin
        u_ring.wait_result(ids[0], content, lost);
        if (lost || (content[7:0] != ACK && content[7:0] != ERR)) begin
          fail($sformatf("table entry %0d: COS_DATA answered %h", entries[0], content[7:0]));
        end else if (content[7:0] == ERR && resume < 0) begin
          resume = entries[0];
          busy++;
          spacing = spacing < 8 ? spacing + 1 : spacing;
        end
        void'(ids.pop_front());
        void'(entries.pop_front());
      end
      if (resume >= 0 && ids.size() == 0) begin
        u_ring.write_retry(TOP_NODE, COS_ADDR_REGISTER, 16'(resume), 8, refused);
        busy += refused;
        next = resume;
        resume = -1;
      end
      if (frames > 4 * TABLE_SIZE) begin
        fail("table: more than 4096 COS_DATA frames needed");
        return;
      end
    end
    $display("table: loaded at %0.1f ns with %0d frames, %0d answered err while the block was busy, %0d gap cycles",
             $realtime, frames, busy, spacing + 1);
  endtask

  // Start a scene on every port, with the sink comparing from its first word
  task automatic start_scene(input int slot, input int next_slot, input bit keep_motion = 1'b0);
    sink_restart(slot, next_slot);
    if (!keep_motion) begin
      motion_slot = slot;
      motion_mode = scene_motion[slot] > 0 ? SCENE : IDLE;
      motion_restart = 1'b1;
    end
    sources_start(slot, next_slot);
  endtask

  // Average core cycles per column between two column numbers, leaving out the columns at azimuth 0
  function automatic real column_cycles(input int slot, input int first_column, input int last_column);
    real total;
    longint sum;
    int count;
    total = 0.0;
    for (int k = 0; k < 4; k++) begin
      sum = 0;
      count = 0;
      for (int c = first_column + 1; c <= last_column; c++) begin
        if (c % 1024 != 0) begin
          sum += column_start[slot][k][c] - column_start[slot][k][c - 1];
          count++;
        end
      end
      total += real'(sum) / real'(count);
    end
    return total / 4.0;
  endfunction

  // Tests

  // Sustained workload with coded_ready high; its column figure is the throughput
  // The figure is the mean over the four partitions of the cycles between the beat-0 handshakes
  // of consecutive columns, from column 16 to the last. The first 16 columns are left out as the
  // start-up of the first revolution, and so is each step into azimuth 0, where a partition may
  // wait for its motion word.
  task automatic test_workload();
    real figure;
    load_scene(0, "workload");
    watchdog_ns = 4.0 * scene_timeout(0, 1) * clk_period + 2.0e5;
    power_on(1000.0, 1000.0, 1000.0);
    configure(0, 1'b1);
    ready_mode = READY_HIGH;
    count_idle = 1'b1;
    start_scene(0, -1);
    motion_enable = 1'b1;
    wait_scene(scene_timeout(0, 2));
    figure = column_cycles(0, STARTUP_COLUMNS, scene_columns[0] - 1);
    $display("workload: coded port idle with ready high in %0d of %0d cycles", ready_idle_cycles,
             last_word_cycle - first_word_cycle + 1);
    $display("FIGURE column_cycles %0.3f", figure);
  endtask

  // Dense scene at full rate, then again after a resynchronization with coded_ready high in
  // fewer cycles than its words need, so that back-pressure must reach the pixel ports
  // At two lanes the bound is 32 words an azimuth, which no data reaches, so the second pass
  // stands for data above the bound.
  task automatic test_heavy();
    real demand;
    real full_rate;
    real throttled;
    real slot_cycles;
    load_scene(0, "heavy");
    load_scene(1, "heavy");
    watchdog_ns = 6.0 * (scene_timeout(0, 2) + scene_timeout(1, 4)) * clk_period + 2.0e5;
    if (scene_columns[0] >= TEMPORAL_COLUMNS) begin
      fail("the heavy run needs a scene shorter than a revolution, since it sets zero_motion");
    end
    slot_cycles = real'(64 / lanes);
    demand = real'(scene_words[0]) / real'(scene_columns[0]);
    power_on(1000.0, 1000.0, 1000.0);

    // Set zero_motion so that the resynchronized revolution never waits for a word
    u_ring.write_check(TOP_NODE, CTRL_REGISTER, 16'h0001, "CTRL zero_motion");
    temporal_allowed = 1'b1;
    ready_mode = READY_HIGH;
    sink_chain_ready_mode = READY_RANDOM;
    long_stalls = 1'b0;
    ready_permille = int'(600.0 * demand / slot_cycles);
    $display("heavy: %0.2f words a column, %0.0f cycles a column, coded_ready high in %0d of 1000 cycles after the resynchronization",
             demand, slot_cycles, ready_permille);
    start_scene(0, 1);
    wait_scene(scene_timeout(0, 2) + scene_timeout(1, 4));

    // Full rate: the pixel ports keep their pace while the words fit the bound
    full_rate = column_cycles(0, STARTUP_COLUMNS, scene_columns[0] - 1);
    $display("FIGURE heavy_column_cycles %0.3f", full_rate);
    if (demand <= slot_cycles && full_rate > slot_cycles + 0.5) begin
      fail($sformatf("heavy: %0.3f cycles per column with %0.2f words a column, within the bound", full_rate, demand));
    end
    if (demand > slot_cycles && full_rate <= slot_cycles) begin
      fail($sformatf("heavy: the pixel ports kept %0.3f cycles per column above the bound", full_rate));
    end

    // Throttled output: the pixel ports must slow, and every word was compared
    throttled = column_cycles(1, STARTUP_COLUMNS, scene_columns[1] - 1);
    $display("FIGURE throttled_column_cycles %0.3f", throttled);
    if (throttled <= 1.2 * slot_cycles) begin
      fail($sformatf("heavy: the pixel ports kept %0.3f cycles per column with the output at %0d of 1000 cycles",
                     throttled, ready_permille));
    end
  endtask

  // Put the falling or rising edge of a minimum core reset into a given core cycle of a
  // COS_VALID write that crosses from the ring, and judge the write by cos_valid afterwards
  // cos_valid is clear before the write and a core reset clears it, so it may read 1 afterwards
  // only when the write reached the core after the reset. The top node takes byte 4 of the frame
  // seven ring edges after the frame starts.
  task automatic reset_across_write(input int offset, input bit rising);
    real reference;
    real start;
    real edge_time;
    real fall_time;
    real rise_time;
    real commit_time;
    int id;
    int refused;
    logic [39:0] content;
    logic [15:0] value;
    bit lost;
    bit taken;
    bit effect;
    string where;
    @(posedge ring_clk);
    #1;
    reference = $realtime;
    start = reference + 5.0 * RING_PERIOD;
    commit_time = start + 7.0 * RING_PERIOD - 1.0;

    // Find the core cycle, counted from the first clk edge after the frame starts
    edge_time = last_clk_edge;
    while (edge_time <= start) begin
      edge_time += clk_period;
    end
    edge_time += offset * clk_period + 0.45 * clk_period;
    fall_time = rising ? edge_time - CORE_RESET_MINIMUM : edge_time;
    rise_time = fall_time + CORE_RESET_MINIMUM;
    fork
      begin
        wait_ring_cycles(5);
        #1;
        u_ring.send(u_ring.make_frame(1'b1, TOP_NODE, COS_VALID_REGISTER, 16'h0001), 5, 1'b1, 1'b0, id);
        u_ring.wait_result(id, content, lost);
      end
      begin
        #(fall_time - reference);
        core_reset_assert(0);
        #(CORE_RESET_MINIMUM);
        rst_n = 1'b1;
      end
    join

    // Let the status settle on the ring side and read it twice, to catch a write applied late
    wait_ring_cycles(8);
    u_ring.read_value(TOP_NODE, STATUS_REGISTER, value);
    effect = value[0];
    wait_ring_cycles(20);
    u_ring.read_value(TOP_NODE, STATUS_REGISTER, value);
    where = $sformatf("COS_VALID write with the core reset %s in cycle %0d (byte 4 at %0.1f ns, reset %0.1f to %0.1f ns)",
                      rising ? "release" : "assertion", offset, commit_time, fall_time, rise_time);
    taken = !lost && content[7:0] == ACK;
    if (value[0] != effect) begin
      fail($sformatf("%s: cos_valid changed from %0d to %0d with no write", where, effect, value[0]));
    end
    if (lost || (content[7:0] != ACK && content[7:0] != ERR)) begin
      fail($sformatf("%s: answered %h%s", where, content[7:0], lost ? " (lost)" : ""));
    end else if (!taken && effect) begin
      fail($sformatf("%s: answered err but set cos_valid", where));
    end else if (commit_time > rise_time + 3.0 * RING_PERIOD && !(taken && effect)) begin
      fail($sformatf("%s: the write came after the reset but was %s", where, taken ? "lost" : "refused"));
    end else if (commit_time > fall_time + RING_PERIOD && commit_time < rise_time - RING_PERIOD && taken) begin
      fail($sformatf("%s: answered ack during the reset", where));
    end else if (effect && commit_time < rise_time) begin
      fail($sformatf("%s: a write from before the end of the reset took effect after it", where));
    end

    // Clear cos_valid again; the handshake must be free at once
    if (effect) begin
      u_ring.write_retry(TOP_NODE, COS_VALID_REGISTER, 16'h0000, 2, refused);
      wait_status(TOP_NODE, 16'h0000, 16'h0001, "cos_valid cleared after the sweep step");
    end
  endtask

  // Motion scene with the cosine table loaded over the ring during revolution 0 and stalls on
  // every port, after a minimum core reset with junk on the ports, then one partition
  // resynchronized twice in revolution 0 while the others stay in their revolution
  task automatic test_motion();
    int last_revolution;
    load_scene(0, "motion");
    watchdog_ns = 4.0 * scene_timeout(0, 2) * clk_period + 2.0e6;
    power_on(1000.0, 1000.0, 1000.0);

    // Offer junk on the pixel and motion ports
    for (int k = 0; k < 4; k++) begin
      source_mode[k] = JUNK;
      source_gap[k] = 500;
    end
    motion_mode = JUNK;
    wait_cycles(300);

    // Hold the motion words back until cos_valid is set, so that every partition waits at
    // azimuth 0 of revolution 1 and the temporal predictor starts at column 1028 whatever the
    // ring timing
    motion_mode = IDLE;
    configure(0, 1'b0);
    motion_enable = 1'b0;
    ready_mode = READY_RANDOM;
    ready_permille = 750;

    // Start the scene from a fresh minimum core reset with its first beat waiting on every
    // port, so that revolution 0 starts before the motion answer for its first column is back
    mid_cycle();
    core_reset_assert(0);
    start_scene(0, -1);
    for (int k = 0; k < 4; k++) begin
      source_drop[k] = 1'b1;
      source_gap[k] = 100;
    end
    #(CORE_RESET_MINIMUM);
    core_reset_release();
    if (scene_load_cos[0] != 0) begin
      load_table(0);
    end
    if (scene_cos_valid[0] != 0) begin
      set_cos_valid();
      temporal_allowed = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      if (scene_column[k] > 1024 && scene_zero_motion[0] == 0) begin
        fail($sformatf("partition %0d passed azimuth 0 of revolution 1 without a motion word", k));
      end
    end

    // Hold the last word back until every partition waits at azimuth 0 of its revolution, so
    // that the first temporal column there starts from a late motion answer, and time the
    // reopening of every pixel port after the word
    last_revolution = scene_motion[0];
    if (scene_zero_motion[0] == 0 && scene_columns[0] > 1024 * last_revolution) begin
      motion_limit = last_revolution - 1;
    end
    motion_enable = 1'b1;
    if (motion_limit < MAX_MOTION) begin
      // Stop partition 3 before azimuth 1022 until the others have started it. Its request for
      // azimuth 1023 is then the last one answered before the word, so the round robin serves
      // it last of the four when the word comes.
      wait_started(4'b1000, 1024 * last_revolution - 3, scene_timeout(0, 3));
      source_stop[3] = 1'b1;
      wait_started(4'b0111, 1024 * last_revolution - 2, scene_timeout(0, 1));
      wait_cycles(40);
      source_mode[3] = SCENE;
      source_stop[3] = 1'b0;

      wait_taken(1024 * last_revolution, scene_timeout(0, 3));
      wait_cycles(60);
      for (int k = 0; k < 4; k++) begin
        if (scene_column[k] >= 1024 * last_revolution) begin
          fail($sformatf("partition %0d started revolution %0d without its motion word", k, last_revolution));
        end
      end
      $display("motion: word %0d released with every partition at azimuth 0 of revolution %0d at %0.1f ns",
               last_revolution - 1, last_revolution, $realtime);
      wake_armed = 1'b1;
      motion_limit = MAX_MOTION;
      wake_check(last_revolution);
    end
    wait_scene(scene_timeout(0, 3));
    resync_twice();
  endtask

  // Wait for the whole scene with coded_ready high, and fail at once when a pixel port with
  // beats on offer takes none, or a partition with columns due sends no packet, for
  // LIVENESS_CYCLES. Return whether every word came.
  task automatic wait_scene_live(input string what, input int timeout, output bit live);
    int waited;
    longint start;
    longint quiet;
    logic [15:0] value;
    waited = 0;
    start = cycle;
    live = 1'b1;
    while (!sink_done() && waited < timeout && live) begin
      @(posedge clk);
      waited++;
      for (int k = 0; k < 4 && live; k++) begin
        quiet = cycle - (last_accept[k] > start ? last_accept[k] : start);
        if (source_mode[k] == SCENE && source_index[k] < scene_beats(source_slot[k]) && quiet > LIVENESS_CYCLES) begin
          fail($sformatf("%s: pix%0d took no beat for %0d cycles; columns taken %0d %0d %0d %0d, packets %0d %0d %0d %0d",
                         what, k, quiet, columns_taken[0], columns_taken[1], columns_taken[2], columns_taken[3],
                         sink_columns[0], sink_columns[1], sink_columns[2], sink_columns[3]));
          live = 1'b0;
        end
        quiet = cycle - (packet_cycle[k] > start ? packet_cycle[k] : start);
        if (live && sink_columns[k] < columns_taken[k] && quiet > LIVENESS_CYCLES) begin
          fail($sformatf("%s: partition %0d sent no packet for %0d cycles with %0d of its columns taken and %0d sent",
                         what, k, quiet, columns_taken[k], sink_columns[k]));
          live = 1'b0;
        end
      end
    end
    if (!live) begin
      u_ring.read_value(TOP_NODE, STATUS_REGISTER, value);
      $display("%s: stopped at %0.1f ns with STATUS %h, %0d motion words held, pixK_ready %b, motion_valid %0d", what,
               $realtime, value, value[5:4], pix_ready, motion_valid);
      return;
    end
    if (!sink_done()) begin
      fail($sformatf("%s: packets %0d %0d %0d %0d of %0d after %0d cycles", what, sink_columns[0], sink_columns[1],
                     sink_columns[2], sink_columns[3], scene_columns[sink_slot], timeout));
      live = 1'b0;
      return;
    end
    $display("%s: every packet of scene %s came at %0.1f ns", what, scene_name[sink_slot], $realtime);
  endtask

  // Partition 2 is resynchronized at columns 8 and 208 of revolution 0, and again by the
  // scene's pixK_first of revolution 1, while the others stay in their revolution. With a
  // motion word on offer and coded_ready high, every port must go on taking beats and every
  // partition sending packets for three revolutions. Every packet is compared with the model,
  // which gives a resynchronized partition the motion word of its column count. A core reset
  // follows, and the workload scene is compared with the model until 16 columns past the
  // temporal start, so that the first motion word after the reset must apply to revolution 1.
  task automatic resync_twice();
    bit live;
    load_scene(1, "resync");
    watchdog_ns = $realtime + (scene_timeout(1, 2) + 3 * 1024 * 64 / lanes + 40000) * clk_period + 4.0e6;
    if (scene_columns[1] < 3 * 1024 || scene_zero_motion[1] != 0) begin
      fail("resync_twice needs the resync scene over three revolutions with its motion words");
    end
    $display("resync_twice: partition %0d resynchronized twice in revolution 0 from %0.1f ns", RESYNC_PARTITION,
             $realtime);
    mid_cycle();
    core_reset_assert(1);
    start_scene(1, -1);
    sink_by_partition = 1'b1;
    for (int k = 0; k < 4; k++) begin
      source_drop[k] = 1'b1;
      source_gap[k] = 0;
    end
    #(CORE_RESET_MINIMUM);
    core_reset_release();
    ready_mode = READY_HIGH;
    configure(1, 1'b1);
    wait_scene_live("resync_twice", scene_timeout(1, 2), live);
    sink_by_partition = 1'b0;

    // A core reset, then traffic into revolution 1 with its motion word
    $display("resync_twice: core reset at %0.1f ns", $realtime);
    mid_cycle();
    core_reset_assert(1);
    load_scene(1, "workload");
    start_scene(1, -1);
    for (int k = 0; k < 4; k++) begin
      source_drop[k] = 1'b1;
    end
    #(CORE_RESET_MINIMUM);
    core_reset_release();
    configure(1, 1'b1);
    wait_columns(TEMPORAL_COLUMNS + 16, scene_timeout(1, 2));
    $display("resync_twice: %0d words of scene %s compared at %0.1f ns", sink_index, scene_name[sink_slot], $realtime);
  endtask

  // Wait until every partition in a mask has started a column
  task automatic wait_started(input logic [3:0] partitions, input int column, input int timeout);
    int waited;
    bit started;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      started = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (partitions[k] && scene_column[k] < column) begin
          started = 1'b0;
        end
      end
    end while (!started && waited < timeout);
    if (!started) begin
      fail($sformatf("column %0d not started after %0d cycles: partitions at %0d %0d %0d %0d", column, timeout,
                     scene_column[0], scene_column[1], scene_column[2], scene_column[3]));
    end
  endtask

  // Check that every pixel port reopens in time after the late word
  task automatic wake_check(input int revolution);
    int waited;
    waited = 0;
    while (waited < 4 * MOTION_WAKE_CYCLES
           && (wake_latency[0] < 0 || wake_latency[1] < 0 || wake_latency[2] < 0 || wake_latency[3] < 0)) begin
      @(posedge clk);
      waited++;
    end
    $display("motion: pixK_ready high %0d, %0d, %0d and %0d cycles after the word for revolution %0d", wake_latency[0],
             wake_latency[1], wake_latency[2], wake_latency[3], revolution);
    for (int k = 0; k < 4; k++) begin
      if (wake_latency[k] < 0 || wake_latency[k] > MOTION_WAKE_CYCLES) begin
        fail($sformatf("pix%0d_ready high %0d cycles after the motion word that it waited for, allowed %0d", k,
                       wake_latency[k], MOTION_WAKE_CYCLES));
      end
    end
  endtask

  // Core reset in mid-traffic with its release placed at beat position j of partition 0
  task automatic core_reset_at_position(input int position, input real length, input bit checks);
    int waited;
    waited = 0;
    while (waited < 2000) begin
      @(posedge clk);
      #1;
      waited++;
      if (pix_valid[0] && offered_mode[0] == SCENE && offered_index[0] >= scene_junk[offered_slot[0]]
          && (offered_index[0] - scene_junk[offered_slot[0]]) % 4 == position) begin
        break;
      end
    end
    $display("resets: core reset with pix0 at beat %0d at %0.1f ns", position, $realtime);
    core_reset_assert(0);
    if (checks) begin
      #100;
      wait_status(TOP_NODE, 16'h0002, 16'h0003, "top STATUS during a core reset");
      wait_status(2, 16'h0002, 16'h0002, "partition 2 STATUS during a core reset");
      u_ring.error_check(1'b1, TOP_NODE, COS_VALID_REGISTER, 16'h0001, "COS_VALID write during a core reset");
      u_ring.error_check(1'b1, TOP_NODE, COS_DATA_REGISTER, 16'h1234, "COS_DATA write during a core reset");
      u_ring.write_check(0, CTRL_REGISTER, 16'h0001, "ring-side write during a core reset");
    end else begin
      #(length);
    end
    core_reset_release();

    // Access the ring in the first cycle after the reset
    u_ring.write_check(TOP_NODE, scene_cos_valid[0] != 0 ? COS_VALID_REGISTER : COS_ADDR_REGISTER, 16'h0001,
                       "core-side write in the first ring cycle after a core reset", 1'b1);
    sources_restart_after_column();
    u_ring.read_check(TOP_NODE, CTRL_REGISTER, 16'h0001, 16'hFFFF, "top CTRL kept over a core reset");
    for (int k = 0; k < 4; k++) begin
      u_ring.read_check(k, CTRL_REGISTER, 16'h0001, 16'hFFFF, "partition CTRL kept over a core reset");
    end
    u_tap.bypass_check("TAP instruction kept over a core reset");
  endtask

  // Go on from Update-DR to Run-Test/Idle and stop TCK low there
  task automatic stop_tck_in_idle();
    u_tap.leave_update();
    @(negedge jtag_tck);
    tck_stopped = 1'b1;
  endtask

  // From a TAP reset, request a run, go on to Run-Test/Idle and stop TCK low there
  task automatic request_and_stop_in_idle(input string what);
    real falling_at;
    longint falling_cycle;
    tap_reset_to_idle();
    request_to_update(what, falling_at, falling_cycle);
    stop_tck_in_idle();
  endtask

  // Check that no run follows a request that a core reset ended: the idle block must stay
  // available, and MBIST_STATUS must read 0 once TCK runs again
  task automatic no_run_check(input string what, input int cycles);
    bit running;
    bit done;
    logic [18:0] fail_bits;
    available_check(what, cycles);
    restart_tck_status(running, done, fail_bits);
    if (running || done || fail_bits != 19'h0) begin
      fail($sformatf("%s: MBIST_STATUS read running %0d done %0d fail %h after the core reset, expected 0", what,
                     running, done, fail_bits));
      bist_settle(1'b0);
    end
    $display("%s: MBIST_STATUS read running %0d done %0d at %0.1f ns", what, running, done, $realtime);
  endtask

  // Pulse rst_n with TCK stopped: no run may follow
  task automatic reset_ends_request(input string what);
    mid_cycle();
    rst_n = 1'b0;
    #(RUN_RESET_LENGTH);
    core_reset_end();
    $display("%s: core reset of %0.0f ns ends at %0.1f ns", what, RUN_RESET_LENGTH, $realtime);
    wait_cycles(RELEASE_CYCLES);
    no_run_check(what, AVAILABLE_CYCLES);
  endtask

  // Core resets with TCK stopped in Run-Test/Idle after a BIST request, one during the run and
  // one after it has ended
  task automatic stopped_tck_resets();
    int waited;
    $display("resets: core resets after BIST requests with TCK stopped, from %0.1f ns", $realtime);
    for (int k = 0; k < 4; k++) begin
      source_mode[k] = IDLE;
    end
    sink_active = 1'b0;
    mid_cycle();
    rst_n = 1'b0;
    motion_mode = IDLE;
    motion_restart = 1'b1;
    #(CORE_RESET_MINIMUM);
    core_reset_end();
    wait_cycles(RELEASE_CYCLES);
    available_check("idle block after a core reset", 64);

    // Reset during the run
    request_and_stop_in_idle("reset during a run");
    wait_cycles(BIST_CLOSE_CYCLES);
    closed_check("reset during a run", RESET_INTO_RUN);
    reset_ends_request("reset during a run");

    // Reset long after the run, with TCK still stopped
    request_and_stop_in_idle("reset after a run");
    wait_cycles(BIST_CLOSE_CYCLES);
    closed_check("reset after a run", MARCH_CYCLES - BIST_CLOSE_CYCLES);
    waited = 0;
    while (pix_ready == 4'h0 && waited < IDLE_RUN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    available_check("after a run with TCK stopped", STOPPED_WAIT_CYCLES);
    reset_ends_request("reset after a run");
  endtask

  // From a TAP reset, hold rst_n low over a BIST request and stop TCK in Run-Test/Idle after it.
  // With after_rise negative, rst_n rises once TCK has stopped. Otherwise it rises after_rise
  // core cycles before the falling edge of TCK in Update-DR. The release is timed from the rising
  // edge into Exit1-DR, one and a half TCK cycles ahead of that falling edge, so after_rise can
  // be at most six. With watch set, the closing of the ports is watched from the falling edge on.
  task automatic request_near_release(input string what, input int after_rise, input bit watch,
                                      output longint falling_cycle);
    real falling_at;
    real rise_at;
    real lead;
    int steps_before;
    lead = 1.5 * JTAG_PERIOD - after_rise * clk_period;
    if (after_rise >= 0 && lead < 0.0) begin
      fail($sformatf("%s: the bench can release rst_n at most %0.1f ns before Update-DR", what, 1.5 * JTAG_PERIOD));
      lead = 0.0;
    end
    tap_reset_to_idle();
    mid_cycle();
    rst_n = 1'b0;
    motion_restart = 1'b1;
    u_tap.scan_ir(MBIST_START);

    // Release rst_n from the rising edge of TCK into Exit1-DR
    rise_at = -1.0;
    steps_before = u_tap.steps;
    fork
      u_tap.scan_dr_to_update(1, 64'h1, falling_at);
      begin
        wait (u_tap.steps == steps_before + 4);
        if (after_rise >= 0) begin
          #(lead);
          core_reset_end();
          rise_at = $realtime;
        end
      end
    join
    falling_cycle = cycle;
    if (watch) begin
      close_watch_start(falling_cycle);
    end
    stop_tck_in_idle();

    // Report where the request landed
    if (after_rise < 0) begin
      $display("%s: falling edge of TCK in Update-DR of MBIST_START at %0.1f ns with rst_n low", what, falling_at);
      mid_cycle();
      core_reset_end();
      $display("%s: rst_n rose at %0.1f ns with TCK stopped", what, $realtime);
    end else begin
      $display("%s: rst_n rose at %0.1f ns, falling edge of TCK in Update-DR of MBIST_START %0.2f core cycles later",
               what, rise_at, (falling_at - rise_at) / clk_period);
      if (falling_at - rise_at < after_rise * clk_period - 0.01 || falling_at - rise_at > after_rise * clk_period + 0.01) begin
        fail($sformatf("%s: the falling edge of TCK in Update-DR came %0.3f ns after rst_n rose, the bench meant %0.3f ns",
                       what, falling_at - rise_at, after_rise * clk_period));
      end
    end
    wait_cycles(RELEASE_CYCLES);
  endtask

  // Check that a request taken after a core reset runs with TCK stopped: every port closes for a
  // whole run and opens again, and MBIST_STATUS reads done once TCK runs again
  task automatic taken_run_check(input string what, input longint falling_cycle);
    wait_cycles(BIST_CLOSE_LIMIT + IDLE_RUN_CYCLES + 64);
    close_watch_check(what);
    if (ready_reopened_cycle[0] <= falling_cycle || ready_reopened_cycle[0] - ready_closed_cycle[0] < MARCH_CYCLES) begin
      fail($sformatf("%s: no run with TCK stopped, pix0_ready last low from cycle %0d to %0d and the request came in cycle %0d",
                     what, ready_closed_cycle[0], ready_reopened_cycle[0], falling_cycle));
    end
    run_done_check(what, 1'b0);
  endtask

  // BIST requests whose Update-DR comes while rst_n is low, or 0, 1 and 3 core cycles after it
  // rises, each with TCK stopped after it. The core must take the last one alone.
  task automatic early_request_resets();
    longint falling_cycle;
    $display("resets: BIST requests around the end of a core reset with TCK stopped, from %0.1f ns", $realtime);

    // Expect no run from these requests
    request_near_release("Update-DR with rst_n low", -1, 1'b0, falling_cycle);
    no_run_check("Update-DR with rst_n low", NO_RUN_CYCLES);
    request_near_release("Update-DR 0 core cycles after rst_n rose", 0, 1'b0, falling_cycle);
    no_run_check("Update-DR 0 core cycles after rst_n rose", NO_RUN_CYCLES);
    request_near_release("Update-DR 1 core cycle after rst_n rose", 1, 1'b0, falling_cycle);
    no_run_check("Update-DR 1 core cycle after rst_n rose", NO_RUN_CYCLES);

    // Expect a run from this one
    request_near_release("Update-DR 3 core cycles after rst_n rose", 3, 1'b1, falling_cycle);
    taken_run_check("Update-DR 3 core cycles after rst_n rose", falling_cycle);
  endtask

  // Core reset while the block drains for a BIST run, with TCK stopped after the request. The
  // output stays stalled, so the output buffer cannot empty and the run cannot start. The ports
  // must open as after any core reset, no run may follow, and MBIST_STATUS must read 0.
  task automatic drain_reset();
    string what;
    what = "reset in the drain";
    $display("resets: core reset while the block drains for BIST, from %0.1f ns", $realtime);

    // Queue words behind a stalled output
    reset_core(0);
    ready_mode = READY_LOW;
    start_scene(0, -1);
    motion_mode = JUNK;
    wait_queued(QUEUED_WORDS, scene_timeout(0, 1));
    sources_stop();
    $display("%s: request with %0d words queued and coded_ready low at %0.1f ns", what, words_queued(), $realtime);

    // Request and let the drain stall
    request_and_stop_in_idle(what);
    wait_cycles(BIST_CLOSE_CYCLES);
    closed_check(what, RESET_INTO_DRAIN);
    if (!coded_valid || sink_index != 0) begin
      fail($sformatf("%s: coded_valid %0d with %0d words out after %0d cycles of a stalled drain, expected every word held",
                     what, coded_valid, sink_index, RESET_INTO_DRAIN));
    end
    $display("%s: ports closed and %0d words held after %0d cycles of the drain at %0.1f ns", what, words_queued(),
             RESET_INTO_DRAIN, $realtime);

    // Reset with the output still stalled. The reset empties the output buffer, so the sink must
    // get no word after it.
    for (int k = 0; k < 4; k++) begin
      source_mode[k] = IDLE;
      source_drop[k] = 1'b1;
    end
    sink_active = 1'b0;
    mid_cycle();
    rst_n = 1'b0;
    motion_restart = 1'b1;
    #(RUN_RESET_LENGTH);
    core_reset_end();
    ready_mode = READY_HIGH;
    $display("%s: core reset of %0.0f ns ends at %0.1f ns", what, RUN_RESET_LENGTH, $realtime);
    wait_cycles(RELEASE_CYCLES);
    no_run_check(what, NO_RUN_CYCLES);
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it ends
  task automatic test_resets();
    int id;
    logic [39:0] content;
    bit lost;
    load_scene(0, "short");
    watchdog_ns = 12.0 * scene_timeout(0, 3) * clk_period + 2.0e6;
    if (scene_columns[0] >= TEMPORAL_COLUMNS) begin
      fail("the resets run needs a scene shorter than a revolution, since it sets zero_motion and temporal_off");
    end
    for (int k = 0; k < 4; k++) begin
      source_extra[k] = k;
    end
    power_on(1000.0, 1000.0, 1000.0);

    // Set ring registers and a TAP instruction that a core reset must keep; none of them
    // changes the output of a scene shorter than a revolution
    configure(0, 1'b1);
    u_ring.write_check(TOP_NODE, CTRL_REGISTER, 16'h0001, "top CTRL");
    for (int k = 0; k < 4; k++) begin
      u_ring.write_check(k, CTRL_REGISTER, 16'h0001, "partition CTRL");
    end
    temporal_allowed = 1'b0;
    u_tap.reset_by_tms();
    u_tap.move(1'b0);
    u_tap.scan_ir(BYPASS);
    motion_mode = JUNK;
    ready_mode = READY_HIGH;
    start_scene(0, -1);
    motion_mode = JUNK;

    // Core resets released at each beat position, the scene starting again after each
    for (int position = 0; position < 4; position++) begin
      wait_words(20 + 9 * position, scene_timeout(0, 2));
      core_reset_at_position(position, CORE_RESET_MINIMUM + 37.0 * position, position == 0);
    end

    // Core reset with the scene's first beat waiting on every port, so that revolution 0
    // starts in the first cycle that ready is high, before the motion answer for it is back
    wait_words(20, scene_timeout(0, 2));
    $display("resets: core reset with the first beat of the scene waiting at %0.1f ns", $realtime);
    mid_cycle();
    core_reset_assert(0);
    start_scene(0, -1);
    motion_mode = JUNK;
    for (int k = 0; k < 4; k++) begin
      source_drop[k] = 1'b1;
      source_index[k] = scene_junk[0];
    end
    #(CORE_RESET_MINIMUM);
    core_reset_end();

    // Ring reset in the middle of a frame, and a frame in the first cycle after it
    for (int k = 0; k < 4; k++) begin
      source_gap[k] = 300;
    end
    ready_mode = READY_RANDOM;
    ready_permille = 800;
    wait_words(16, scene_timeout(0, 2));
    $display("resets: ring reset in the middle of a frame at %0.1f ns", $realtime);
    fork
      begin
        u_ring.send(u_ring.make_frame(1'b0, TOP_NODE, ID_REGISTER, 16'h0), 5, 1'b0, 1'b0, id);
        u_ring.wait_result(id, content, lost);
        if (!lost) begin
          fail("a frame cut by the ring reset came back");
        end
      end
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #(RING_PERIOD * 0.6);
        ring_rst_n = 1'b0;
        #(RING_RESET_MINIMUM);
        ring_rst_n = 1'b1;
      end
    join
    wait_ring_release();
    u_ring.read_check(TOP_NODE, ID_REGISTER, 16'h4C46, 16'hFFFF, "read in the first ring cycle after a ring reset", 1'b1);
    u_ring.read_check(TOP_NODE, CTRL_REGISTER, 16'h0000, 16'hFFFF, "top CTRL after a ring reset");
    u_ring.read_check(1, CTRL_REGISTER, 16'h0000, 16'hFFFF, "partition CTRL after a ring reset");
    if (scene_cos_valid[0] != 0) begin
      u_ring.read_check(TOP_NODE, STATUS_REGISTER, 16'h0001, 16'h0003, "cos_valid kept over a ring reset");
    end

    // Frame sent whole during a ring reset, which must be ignored
    @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b0;
    u_ring.send(u_ring.make_frame(1'b1, TOP_NODE, CTRL_REGISTER, 16'h0001), 5, 1'b0, 1'b1, id);
    #(RING_PERIOD * 2.0);
    ring_rst_n = 1'b1;
    wait_ring_cycles(12);
    u_ring.read_check(TOP_NODE, CTRL_REGISTER, 16'h0000, 16'hFFFF, "CTRL after a write sent during a ring reset");

    // Frame from the first ring_clk edge after a ring reset, which must be ignored whole, and
    // a frame after it that must be served
    $display("resets: frame on the first ring edge after a ring reset at %0.1f ns", $realtime);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b0;
    #(RING_RESET_MINIMUM);
    ring_rst_n = 1'b1;
    u_ring.send(u_ring.make_frame(1'b1, TOP_NODE, CTRL_REGISTER, 16'h0001), 5, 1'b1, 1'b1, id);
    u_ring.read_check(TOP_NODE, CTRL_REGISTER, 16'h0000, 16'hFFFF, "CTRL after a write from the first edge after a ring reset");

    // TAP reset with TMS low on the first TCK edges after it, which the TAP must ignore
    jtag_trst_n = 1'b0;
    #(JTAG_RESET_MINIMUM);
    jtag_trst_n = 1'b1;
    $display("resets: TMS low on %0d TCK edges after a TAP reset at %0.1f ns", TAP_IGNORED_EDGES, $realtime);
    u_tap.tms_ignored_check(TAP_IGNORED_EDGES, "TMS low after a TAP reset");
    u_tap.idcode_check(1'b1, "IDCODE after TMS low in the first TCK cycles after a TAP reset");

    // TAP reset in the middle of a scan, and IDCODE from the first TCK cycle after it
    $display("resets: TAP reset in the middle of a scan at %0.1f ns", $realtime);
    u_tap.shift_and_stay(5);
    #(JTAG_PERIOD * 0.3);
    jtag_trst_n = 1'b0;
    #(JTAG_RESET_MINIMUM);
    jtag_trst_n = 1'b1;
    u_tap.leave_reset(TAP_RELEASE_CYCLES);
    u_tap.idcode_check(1'b1, "IDCODE in the first TCK cycle after a TAP reset");
    u_ring.read_check(TOP_NODE, ID_REGISTER, 16'h4C46, 16'hFFFF, "ring after a TAP reset");

    wait_scene(scene_timeout(0, 4));

    // Core resets that must end a BIST request made before TCK stopped
    stopped_tck_resets();

    // Request BIST around the end of a core reset, then reset the core in the drain before a run
    early_request_resets();
    drain_reset();
  endtask

  // Minimum resets from a random start, alone and together, in mid-traffic
  task automatic test_reset_min();
    load_scene(0, "short");
    watchdog_ns = 10.0 * scene_timeout(0, 3) * clk_period + 2.0 * SWEEP_CYCLES * 5000.0 + 2.0e6;

    // Hold every reset at its minimum from the first instant, with random traffic on every
    // port; run with +verilator+rand+reset+2 so that every flop and memory starts at random
    for (int k = 0; k < 4; k++) begin
      source_mode[k] = JUNK;
      source_random_first[k] = 1'b1;
      source_gap[k] = 400;
      source_random[k] ^= seed;
    end
    motion_mode = JUNK;
    ready_mode = READY_RANDOM;
    ready_permille = 500;
    $display("reset_min: all resets together from the start");
    fork
      power_on(CORE_RESET_MINIMUM, RING_RESET_MINIMUM, JTAG_RESET_MINIMUM);
      begin
        #0.5;
        u_ring.random_bytes(3, 32'hA5 ^ seed);
      end
      begin
        #0.5;
        u_tap.random_moves(3, 32'h5A ^ seed);
      end

      // Withdraw beats that carry pixK_first before the core reset ends, so that no revolution starts on junk
      begin
        #(CORE_RESET_MINIMUM - 60.0);
        for (int k = 0; k < 4; k++) begin
          source_random_first[k] = 1'b0;
          source_drop[k] = 1'b1;
        end
      end
    join_none
    #1;
    fork
      begin
        wait (jtag_trst_n);
        u_tap.leave_reset(TAP_RELEASE_CYCLES);
        u_tap.idcode_check(1'b1, "IDCODE in the first TCK cycle after the resets");
      end
      begin
        wait (ring_rst_n);
        wait_ring_release();
        u_ring.read_check(TOP_NODE, ID_REGISTER, 16'h4C46, 16'hFFFF, "read in the first ring cycle after the resets",
                          1'b1);
      end
      wait (rst_n);
    join
    configure(0, 1'b1);

    // Scene from its start, then a core reset alone
    ready_mode = READY_RANDOM;
    ready_permille = 800;
    motion_mode = JUNK;
    for (int k = 0; k < 4; k++) begin
      source_gap[k] = 100;
    end
    start_scene(0, -1);
    motion_mode = JUNK;
    wait_words(30 + seed % 40, scene_timeout(0, 3));
    $display("reset_min: core reset alone at %0.1f ns", $realtime);
    mid_cycle();
    #(seed % 5);
    core_reset_assert(0);
    #(CORE_RESET_MINIMUM);
    core_reset_end();
    u_ring.write_check(TOP_NODE, COS_VALID_REGISTER, {15'h0, scene_cos_valid[0] != 0},
                       "core-side write in the first ring cycle after a core reset", 1'b1);
    sources_restart_after_column();

    // Ring reset alone and TAP reset alone in mid-traffic
    wait_words(20, scene_timeout(0, 3));
    $display("reset_min: ring reset alone at %0.1f ns", $realtime);
    #(seed % 11);
    ring_rst_n = 1'b0;
    #(RING_RESET_MINIMUM);
    ring_rst_n = 1'b1;
    wait_ring_release();
    u_ring.read_check(TOP_NODE, ID_REGISTER, 16'h4C46, 16'hFFFF, "read in the first ring cycle after a ring reset", 1'b1);
    $display("reset_min: TAP reset alone at %0.1f ns", $realtime);
    #(seed % 13);
    jtag_trst_n = 1'b0;
    #(JTAG_RESET_MINIMUM);
    jtag_trst_n = 1'b1;
    u_tap.leave_reset(TAP_RELEASE_CYCLES);
    u_tap.idcode_check(1'b1, "IDCODE in the first TCK cycle after a TAP reset");

    // Every reset together in mid-traffic
    wait_words(60, scene_timeout(0, 3));
    $display("reset_min: all resets together in mid-traffic at %0.1f ns", $realtime);
    #(seed % 17);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    core_reset_assert(0);
    fork
      begin
        #(JTAG_RESET_MINIMUM);
        jtag_trst_n = 1'b1;
        u_tap.leave_reset(TAP_RELEASE_CYCLES);
        u_tap.idcode_check(1'b1, "IDCODE after the resets in mid-traffic");
      end
      begin
        #(RING_RESET_MINIMUM);
        ring_rst_n = 1'b1;
        wait_ring_release();
        u_ring.read_check(TOP_NODE, ID_REGISTER, 16'h4C46, 16'hFFFF, "ring after the resets in mid-traffic", 1'b1);
      end
      begin
        #(CORE_RESET_MINIMUM);
        core_reset_end();
      end
    join
    sources_restart_after_column();
    configure(0, 1'b1);
    wait_scene(scene_timeout(0, 4));

    // Core-side writes while the core alone is in reset are refused and change nothing
    $display("reset_min: core-side writes during a core reset at %0.1f ns", $realtime);
    for (int k = 0; k < 4; k++) begin
      source_mode[k] = JUNK;
      source_gap[k] = 500;
    end
    motion_mode = JUNK;
    mid_cycle();
    core_reset_assert(0);
    u_ring.error_check(1'b1, TOP_NODE, COS_VALID_REGISTER, 16'h0001, "COS_VALID write during a core reset");
    u_ring.error_check(1'b1, TOP_NODE, COS_ADDR_REGISTER, 16'h0155, "COS_ADDR write during a core reset");
    u_ring.error_check(1'b1, TOP_NODE, COS_DATA_REGISTER, 16'h7FFF, "COS_DATA write during a core reset");
    u_ring.write_check(TOP_NODE, CTRL_REGISTER, 16'h0001, "CTRL write during a core reset");
    u_ring.read_check(TOP_NODE, CTRL_REGISTER, 16'h0001, 16'hFFFF, "CTRL written during a core reset");
    core_reset_release();
    wait_ring_cycles(8);
    u_ring.read_check(TOP_NODE, STATUS_REGISTER, 16'h0000, 16'h0003, "cos_valid after a refused write");
    wait_ring_cycles(20);
    u_ring.read_check(TOP_NODE, STATUS_REGISTER, 16'h0000, 16'h0003, "cos_valid long after a refused write");

    // Minimum core resets with an edge in each core cycle of a ring-to-core write
    $display("reset_min: core reset edges across COS_VALID writes, %0d core cycles", SWEEP_CYCLES);
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      reset_across_write(offset, 1'b0);
      reset_across_write(offset, 1'b1);
    end
    $display("reset_min: sweep done at %0.1f ns", $realtime);
  endtask

  // Every register of every node, unmapped addresses, frames for no node, short and long frames
  task automatic test_ring();
    logic [15:0] value;
    logic [7:0] status;
    bit lost;
    int ids [8];
    logic [39:0] content;
    int refused;
    int held_before;
    load_scene(0, "short");
    watchdog_ns = 4.0 * scene_timeout(0, 2) * clk_period + 3.0e6;
    power_on(1000.0, 1000.0, 1000.0);

    // Identification and reset values
    $display("ring: registers of every node at %0.1f ns", $realtime);
    u_ring.read_check(TOP_NODE, ID_REGISTER, 16'h4C46, 16'hFFFF, "top ID");
    u_ring.read_check(TOP_NODE, CTRL_REGISTER, 16'h0000, 16'hFFFF, "top CTRL reset value");
    u_ring.read_check(TOP_NODE, STATUS_REGISTER, 16'h0000, 16'h0037, "top STATUS after reset");
    for (int k = 0; k < 4; k++) begin
      u_ring.read_check(k, ID_REGISTER, 16'h5000 + 16'(k), 16'hFFFF, "partition ID");
      u_ring.read_check(k, CTRL_REGISTER, 16'h0000, 16'hFFFF, "partition CTRL reset value");
      u_ring.read_check(k, STATUS_REGISTER, 16'h0004, 16'h0007, "partition STATUS waiting for pixK_first");
    end

    // CTRL of every node
    for (int node = 0; node <= TOP_NODE; node++) begin
      u_ring.write_check(node, CTRL_REGISTER, 16'h0001, "CTRL write");
      u_ring.read_check(node, CTRL_REGISTER, 16'h0001, 16'hFFFF, "CTRL after writing 1");
      u_ring.write_check(node, CTRL_REGISTER, 16'h0000, "CTRL write");
      u_ring.read_check(node, CTRL_REGISTER, 16'h0000, 16'hFFFF, "CTRL after writing 0");
    end

    // Unmapped addresses
    for (int node = 0; node <= TOP_NODE; node++) begin
      for (int i = 0; i < 5; i++) begin
        logic [7:0] address;
        case (i)
          0: address = node == TOP_NODE ? 8'h06 : 8'h03;
          1: address = node == TOP_NODE ? 8'h07 : 8'h05;
          2: address = 8'h10;
          3: address = 8'h80;
          default: address = 8'hFF;
        endcase
        u_ring.error_check(1'b0, node, address, 16'h0000, "read of an unmapped address");
        u_ring.error_check(1'b1, node, address, 16'hFFFF, "write of an unmapped address");
      end
    end
    u_ring.read_check(TOP_NODE, CTRL_REGISTER, 16'h0000, 16'hFFFF, "top CTRL after unmapped writes");

    // Frames for no node of the block
    for (int node = 5; node < 8; node++) begin
      u_ring.pass_check(1'b0, node, 8'h00, 16'h0000);
      u_ring.pass_check(1'b1, node, 8'h01, 16'hA5C3);
    end

    // Short frames pass unchanged and do nothing
    for (int length = 1; length < 5; length++) begin
      int id;
      u_ring.send(u_ring.make_frame(1'b1, TOP_NODE, CTRL_REGISTER, 16'h0001), length, 1'b0, 1'b0, id);
      u_ring.wait_result(id, content, lost);
    end
    u_ring.read_check(TOP_NODE, CTRL_REGISTER, 16'h0000, 16'hFFFF, "top CTRL after short frames");

    // Short frames to every node, each followed one gap cycle later by a full frame
    $display("ring: frames shorter than five bytes at %0.1f ns", $realtime);
    for (int node = 0; node <= TOP_NODE; node++) begin
      logic [15:0] id_value;
      logic [39:0] frame;
      id_value = node == TOP_NODE ? 16'h4C46 : 16'h5000 + 16'(node);

      // Write the other CTRL value in one to four bytes, with CTRL at 1 and then at 0
      for (int held = 1; held >= 0; held--) begin
        u_ring.write_check(node, CTRL_REGISTER, 16'(held), "CTRL write before short writes");
        for (int length = 1; length < 5; length++) begin
          u_ring.short_check(u_ring.make_frame(1'b1, node, CTRL_REGISTER, 16'(held == 0)), length, 16'h0000,
                             u_ring.make_frame(1'b0, node, CTRL_REGISTER, 16'h0000), ACK, 16'(held), 16'hFFFF,
                             $sformatf("node %0d CTRL write", node));
        end
        u_ring.read_check(node, CTRL_REGISTER, 16'(held), 16'hFFFF, "CTRL after short writes");
      end

      // Read ID and CTRL in one to four bytes, with every data bit sent inverted
      u_ring.write_check(node, CTRL_REGISTER, 16'h0001, "CTRL write before short reads");
      for (int length = 1; length < 5; length++) begin
        frame = u_ring.make_frame(1'b0, node, ID_REGISTER, 16'h0000);
        frame[23:8] = ~id_value;
        u_ring.short_check(frame, length, id_value, u_ring.make_frame(1'b0, node, CTRL_REGISTER, 16'h0000), ACK,
                           16'h0001, 16'hFFFF, $sformatf("node %0d ID read", node));
        frame = u_ring.make_frame(1'b0, node, CTRL_REGISTER, 16'h0000);
        frame[23:8] = 16'hFFFE;
        u_ring.short_check(frame, length, 16'h0001, u_ring.make_frame(1'b0, node, ID_REGISTER, 16'h0000), ACK,
                           id_value, 16'hFFFF, $sformatf("node %0d CTRL read", node));
      end
      u_ring.write_check(node, CTRL_REGISTER, 16'h0000, "CTRL write after short reads");
      u_ring.read_check(node, CTRL_REGISTER, 16'h0000, 16'hFFFF, "CTRL after short reads");
    end

    // Send short reads that name no node of the block, which pass unchanged
    for (int node = 5; node < 8; node++) begin
      for (int length = 1; length < 5; length++) begin
        logic [39:0] frame;
        frame = u_ring.make_frame(1'b0, node, ID_REGISTER, 16'h0000);
        frame[23:8] = 16'hA55A;
        u_ring.short_check(frame, length, 16'h0000, u_ring.make_frame(1'b0, 1, ID_REGISTER, 16'h0000), ACK,
                           16'h5001, 16'hFFFF, $sformatf("node %0d ID read", node));
      end
    end

    // Send COS_VALID writes of one to four bytes, which must leave cos_valid clear
    for (int length = 1; length < 5; length++) begin
      u_ring.short_check(u_ring.make_frame(1'b1, TOP_NODE, COS_VALID_REGISTER, 16'h0001), length, 16'h0000,
                         u_ring.make_frame(1'b0, TOP_NODE, STATUS_REGISTER, 16'h0000), ACK, 16'h0000, 16'h0003,
                         "top COS_VALID write");
    end
    wait_ring_cycles(20);
    u_ring.read_check(TOP_NODE, STATUS_REGISTER, 16'h0000, 16'h0003, "cos_valid after short COS_VALID writes");

    // Long frames act on their first five bytes and pass the later ones unchanged
    $display("ring: frames longer than five bytes at %0.1f ns", $realtime);
    u_ring.long_check(1'b1, TOP_NODE, CTRL_REGISTER, 16'h0001, 6, {8'hA5, 80'h0}, ACK, 16'h0001, "CTRL write of six bytes");
    u_ring.read_check(TOP_NODE, CTRL_REGISTER, 16'h0001, 16'hFFFF, "top CTRL after a write of six bytes");
    u_ring.long_check(1'b0, 3, ID_REGISTER, 16'h0000, 9, {32'h0F1E_2D3C, 56'h0}, ACK, 16'h5003, "ID read of nine bytes");
    u_ring.long_check(1'b1, 1, 8'h10, 16'hFFFF, 7, {16'hFFFF, 72'h0}, ERR, 16'hFFFF, "unmapped write of seven bytes");

    // Bytes 8 to 12 of a 16-byte frame hold a write of the top's CTRL, which must not be
    // decoded as a frame of its own
    u_ring.long_check(1'b0, TOP_NODE, ID_REGISTER, 16'h0000, 16, {24'h3C5A96, 40'hC0_01_0000_00, 24'h112233}, ACK,
                      16'h4C46, "ID read of 16 bytes with a frame inside");
    u_ring.read_check(TOP_NODE, CTRL_REGISTER, 16'h0001, 16'hFFFF, "top CTRL after a frame inside a long frame");

    // The ring serves a frame one gap cycle after a long one
    u_ring.send(u_ring.make_frame(1'b0, 2, ID_REGISTER, 16'h0), 12, 1'b0, 1'b0, ids[0], {88{1'b1}});
    u_ring.send(u_ring.make_frame(1'b1, TOP_NODE, CTRL_REGISTER, 16'h0000), 5, 1'b0, 1'b0, ids[1]);
    u_ring.wait_result(ids[0], content, lost);
    if (lost || content[7:0] != ACK || content[23:8] != 16'h5002) begin
      fail($sformatf("ID read of 12 bytes came back as %h", content));
    end
    u_ring.wait_result(ids[1], content, lost);
    if (lost || content[7:0] != ACK) begin
      fail($sformatf("CTRL write one gap after a long frame came back as %h", content));
    end
    u_ring.read_check(TOP_NODE, CTRL_REGISTER, 16'h0000, 16'hFFFF, "top CTRL written one gap after a long frame");

    // Frames one gap cycle apart
    for (int i = 0; i < 8; i++) begin
      u_ring.send(u_ring.make_frame(1'b0, i % 5, ID_REGISTER, 16'h0), 5, 1'b0, 1'b0, ids[i]);
    end
    for (int i = 0; i < 8; i++) begin
      u_ring.wait_result(ids[i], content, lost);
      if (lost || content[7:0] != ACK || content[23:8] != (i % 5 == TOP_NODE ? 16'h4C46 : 16'h5000 + 16'(i % 5))) begin
        fail($sformatf("back-to-back read %0d came back as %h", i, content));
      end
    end

    // Core-side registers
    $display("ring: core-side registers at %0.1f ns", $realtime);
    u_ring.write_check(TOP_NODE, COS_VALID_REGISTER, 16'h0001, "COS_VALID write");
    wait_status(TOP_NODE, 16'h0001, 16'h0001, "cos_valid set");
    u_ring.write_check(TOP_NODE, COS_VALID_REGISTER, 16'h0000, "COS_VALID write");
    wait_status(TOP_NODE, 16'h0000, 16'h0001, "cos_valid clear");
    u_ring.write_check(TOP_NODE, COS_ADDR_REGISTER, 16'h03FE, "COS_ADDR write");
    u_ring.write_retry(TOP_NODE, COS_DATA_REGISTER, 16'h7FFF, 4, refused);
    u_ring.write_retry(TOP_NODE, COS_DATA_REGISTER, 16'h8001, 4, refused);
    u_ring.write_retry(TOP_NODE, COS_DATA_REGISTER, 16'h1234, 4, refused);

    // Two core-side writes one gap apart: the second is taken or refused, and cos_valid shows which
    u_ring.send(u_ring.make_frame(1'b1, TOP_NODE, COS_VALID_REGISTER, 16'h0001), 5, 1'b0, 1'b0, ids[0]);
    u_ring.send(u_ring.make_frame(1'b1, TOP_NODE, COS_VALID_REGISTER, 16'h0000), 5, 1'b0, 1'b0, ids[1]);
    u_ring.wait_result(ids[0], content, lost);
    if (lost || content[7:0] != ACK) begin
      fail($sformatf("first of two COS_VALID writes answered %h", content[7:0]));
    end
    u_ring.wait_result(ids[1], content, lost);
    if (lost || (content[7:0] != ACK && content[7:0] != ERR)) begin
      fail($sformatf("second of two COS_VALID writes answered %h", content[7:0]));
    end else begin
      $display("ring: a COS_VALID write one gap after another answered %s", content[7:0] == ACK ? "ack" : "err");
      wait_cycles(20);
      wait_status(TOP_NODE, {15'h0, content[7:0] == ERR}, 16'h0001, "cos_valid after two writes");
    end

    // Motion words held, and zero_motion
    motion_slot = 0;
    motion_mode = JUNK;
    wait_cycles(40);
    motion_mode = IDLE;
    held_before = motion_accepted;
    if (motion_accepted != 2) begin
      fail($sformatf("the block took %0d motion words with no revolution started, expected 2", motion_accepted));
    end
    wait_status(TOP_NODE, 16'h0020, 16'h0030, "two motion words held");
    u_ring.write_check(TOP_NODE, CTRL_REGISTER, 16'h0001, "CTRL zero_motion");
    wait_cycles(10);
    motion_mode = JUNK;
    wait_cycles(40);
    motion_mode = IDLE;
    if (motion_accepted - held_before < 30) begin
      fail($sformatf("with zero_motion the block took %0d words in 40 cycles", motion_accepted - held_before));
    end
    u_ring.write_check(TOP_NODE, CTRL_REGISTER, 16'h0000, "CTRL zero_motion clear");

    // Core reset: status, refused core-side writes, ring-side writes still taken
    $display("ring: core reset at %0.1f ns", $realtime);
    mid_cycle();
    core_reset_assert(0);
    #100;
    wait_status(TOP_NODE, 16'h0002, 16'h0033, "top STATUS during a core reset");
    for (int k = 0; k < 4; k++) begin
      wait_status(k, 16'h0002, 16'h0002, "partition STATUS during a core reset");
    end
    u_ring.error_check(1'b1, TOP_NODE, COS_ADDR_REGISTER, 16'h0000, "COS_ADDR write during a core reset");
    u_ring.error_check(1'b1, TOP_NODE, COS_DATA_REGISTER, 16'h0000, "COS_DATA write during a core reset");
    u_ring.error_check(1'b1, TOP_NODE, COS_VALID_REGISTER, 16'h0001, "COS_VALID write during a core reset");
    u_ring.write_check(3, CTRL_REGISTER, 16'h0000, "ring-side write during a core reset");
    core_reset_release();
    wait_ring_cycles(5);
    wait_status(TOP_NODE, 16'h0000, 16'h0033, "top STATUS after a core reset");
    u_ring.write_check(TOP_NODE, COS_VALID_REGISTER, 16'h0001, "COS_VALID write after a core reset");
    wait_status(TOP_NODE, 16'h0001, 16'h0001, "cos_valid after a core reset");

    // Traffic: partitions leave the wait for pixK_first and keep the temporal predictor off
    motion_accepted = 0;
    temporal_allowed = 1'b1;
    start_scene(0, -1);
    wait_words(8, scene_timeout(0, 2));
    for (int k = 0; k < 4; k++) begin
      wait_status(k, 16'h0000, 16'h0007, "partition STATUS in traffic");
    end
    wait_scene(scene_timeout(0, 2));
  endtask

  // Wait for a TCK edge at a given core cycle, modulo four, after the pixel ports last opened
  task automatic wait_request_offset(input int offset);
    do begin
      @(posedge jtag_tck);
    end while ((cycle - ready_reopened_cycle[0]) % 4 != offset);
  endtask

  // Check the time from a BIST request to the status capture that shows the run done
  task automatic idle_run_time_check(input string what, input real requested);
    real elapsed;
    elapsed = ($realtime - requested) / clk_period;
    $display("%s: seen done %0.0f core cycles after the request", what, elapsed);
    if (elapsed < real'(MARCH_CYCLES) || elapsed > real'(BIST_LIMIT_CYCLES)) begin
      fail($sformatf("%s took %0.0f core cycles, March C- on 1,024 words needs %0d and the bench allows %0d", what,
                     elapsed, MARCH_CYCLES, BIST_LIMIT_CYCLES));
    end
  endtask

  // Check the closing of every pixel port around a BIST run of the idle block, and return where
  // in its four-cycle window after the last opening the request closed port 0
  task automatic idle_run_check(input string what, input longint requested_cycle, input longint opened_cycle,
                                output int offset);
    longint length;
    for (int k = 0; k < 4; k++) begin
      length = ready_reopened_cycle[k] - ready_closed_cycle[k];
      if (ready_closed_cycle[k] < requested_cycle) begin
        fail($sformatf("%s: pix%0d_ready last high at cycle %0d, before the request at cycle %0d", what, k,
                       ready_closed_cycle[k], requested_cycle));
      end else if (length != IDLE_RUN_CYCLES) begin
        fail($sformatf("%s: pix%0d_ready high again %0d core cycles after its last high, expected %0d", what, k,
                       length, IDLE_RUN_CYCLES));
      end
    end
    offset = int'((ready_closed_cycle[0] - opened_cycle) % 4);
    $display("%s: pixK_ready last high at cycle %0d, %0d after opening, and high again %0d core cycles later", what,
             ready_closed_cycle[0], ready_closed_cycle[0] - opened_cycle,
             ready_reopened_cycle[0] - ready_closed_cycle[0]);
  endtask

  // Wait for the end of a BIST run and check its result
  // The port checks look back from each status capture: no column may start between the
  // closing of the ports and a capture that shows the run not done, and no beat or coded word
  // may pass between the first and the last capture that show it running. A capture shows done
  // up to three TCK cycles after the core sets it, and the ports open within two core cycles of
  // that, so a column or motion word taken in that time before a capture is allowed.
  task automatic wait_bist(input string what, input real close_time, input bit cos_after = 1'b0,
                           input bit write_during_run = 1'b0);
    bit running;
    bit done;
    logic [18:0] fail_bits;
    real captured_at;
    real running_from;
    real done_age_start;
    bit reported;
    int dropped;
    running_from = -1.0;
    reported = 1'b0;
    u_tap.scan_ir(MBIST_STATUS);
    for (int i = 0; i < 400; i++) begin
      u_tap.bist_status(running, done, fail_bits, captured_at);
      done_age_start = captured_at - DONE_VIEW_AGE - 2.0 * clk_period;
      if (!done && close_time >= 0.0 && last_column_time > close_time && last_column_time < done_age_start && !reported) begin
        fail($sformatf("%s: a column started at %0.1f ns after the request closed the pixel ports", what,
                       last_column_time));
        reported = 1'b1;
      end
      if (!done && close_time >= 0.0 && motion_taken_time > close_time && motion_taken_time < done_age_start && !reported) begin
        fail($sformatf("%s: a motion word was taken at %0.1f ns between the request and the end of the run", what,
                       motion_taken_time));
        reported = 1'b1;
      end
      if (running && running_from < 0.0) begin
        running_from = captured_at;
        wait_status(TOP_NODE, 16'h0004, 16'h0004, "top STATUS while BIST runs");

        // The drain sends every packet of the fixed order up to the first column that a
        // partition never took, and drops the later packets of the partitions ahead
        if (close_time >= 0.0) begin
          dropped = 0;
          for (int k = 0; k < 4; k++) begin
            dropped += columns_taken[k] - sink_columns[k];
          end
          $display("%s: %0d packets dropped by the drain, %0d words sent", what, dropped, sink_index);
          if (words_queued() != 0 || sink_in_packet) begin
            fail($sformatf("%s: the run started with %0d words of due packets not sent%s", what, words_queued(),
                           sink_in_packet ? ", inside a packet" : ""));
          end
        end

        // A core-side write during the run is acked and takes effect after it
        if (write_during_run) begin
          u_ring.write_check(TOP_NODE, COS_VALID_REGISTER, 16'h0001, "COS_VALID write while BIST runs");
        end
      end else if (running && !reported) begin
        if (last_accept_time > running_from && last_accept_time < captured_at) begin
          fail($sformatf("%s: a beat was taken at %0.1f ns while BIST ran", what, last_accept_time));
          reported = 1'b1;
        end
        if (last_coded_valid_time > running_from && last_coded_valid_time < captured_at) begin
          fail($sformatf("%s: coded_valid high at %0.1f ns while BIST ran", what, last_coded_valid_time));
          reported = 1'b1;
        end
      end
      if (done) begin
        break;
      end
      #1000;
    end
    if (running_from < 0.0) begin
      fail($sformatf("%s: MBIST_STATUS never showed the run", what));
    end
    if (!done || running || fail_bits != 19'h0) begin
      fail($sformatf("%s: MBIST_STATUS running %0d done %0d fail %h", what, running, done, fail_bits));
    end
    $display("%s: BIST done at %0.1f ns, fail bits %h", what, $realtime, fail_bits);

    // Leave out the words held when a motion word waited across the run
    wait_status(TOP_NODE, {15'h0, cos_after}, motion_mode == IDLE ? 16'h0035 : 16'h0005,
                cos_after ? "top STATUS after BIST, with the held COS_VALID write applied" : "top STATUS after BIST");
    for (int k = 0; k < 4; k++) begin
      wait_status(k, 16'h0004, 16'h0004, "partition STATUS after BIST");
    end
  endtask

  // Reset the TAP alone and read MBIST_STATUS, which must read 0 until the next request
  task automatic tap_reset_status_check(input string what);
    bit running;
    bit done;
    logic [18:0] fail_bits;
    real captured_at;
    @(negedge jtag_tck);
    jtag_trst_n = 1'b0;
    #(JTAG_RESET_MINIMUM);
    jtag_trst_n = 1'b1;
    u_tap.leave_reset(TAP_RELEASE_CYCLES);
    u_tap.move(1'b0);
    u_tap.scan_ir(MBIST_STATUS);
    for (int i = 0; i < 2; i++) begin
      u_tap.bist_status(running, done, fail_bits, captured_at);
      if (running || done || fail_bits != 19'h0) begin
        fail($sformatf("%s: running %0d done %0d fail %h", what, running, done, fail_bits));
      end
    end
  endtask

  // Watch the ports close after the falling edge of TCK in Update-DR, which lands in this cycle
  task automatic close_watch_start(input longint from_cycle);
    close_from = from_cycle;
    close_last_high = -1;
    close_late_cycle = -1;
    close_reopen_cycle = -1;
    close_armed = 1'b1;
  endtask

  task automatic close_watch_check(input string what);
    close_armed = 1'b0;
    if (close_late_cycle >= 0) begin
      $display("%s: ports still open %0d core cycles after the falling edge of TCK in Update-DR", what,
               close_late_cycle - close_from);
    end else if (close_reopen_cycle < 0) begin
      fail($sformatf("%s: the ports did not open again after the run", what));
    end else begin
      $display("%s: ports last high %0d and open again %0d core cycles after the falling edge of TCK in Update-DR", what,
               close_last_high - close_from, close_reopen_cycle - close_from);
    end
  endtask

  // Check that the idle block offers every pixel port in at least every other cycle and keeps
  // motion_ready high, from the first cycle on
  task automatic available_check(input string what, input int cycles);
    logic [3:0] previous;
    previous = 4'hF;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if ((~pix_ready & ~previous) != 4'h0 || !motion_ready) begin
        fail($sformatf("%s: pixK_ready %b after %b and motion_ready %0d, %0d cycles into a check of %0d cycles of an available idle block",
                       what, pix_ready, previous, motion_ready, i, cycles));
        return;
      end
      previous = pix_ready;
    end
  endtask

  // Check that no port opens for a number of cycles
  task automatic closed_check(input string what, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (pix_ready != 4'h0 || motion_ready) begin
        fail($sformatf("%s: pixK_ready %b and motion_ready %0d high %0d cycles into a run", what, pix_ready,
                       motion_ready, i));
        return;
      end
    end
  endtask

  // Reset the TAP with jtag_trst_n and TMS high, and go to Run-Test/Idle
  task automatic tap_reset_to_idle();
    @(negedge jtag_tck);
    jtag_trst_n = 1'b0;
    #(JTAG_RESET_MINIMUM);
    jtag_trst_n = 1'b1;
    u_tap.leave_reset(TAP_RELEASE_CYCLES);
    u_tap.move(1'b0);
  endtask

  // Load MBIST_START and scan a 1 up to the falling edge of TCK in Update-DR, returning the core
  // cycle in which that edge lands
  task automatic request_to_update(input string what, output real falling_at, output longint falling_cycle);
    u_tap.scan_ir(MBIST_START);
    u_tap.scan_dr_to_update(1, 64'h1, falling_at);
    falling_cycle = cycle;
    $display("%s: falling edge of TCK in Update-DR of MBIST_START at %0.1f ns, core cycle %0d", what, falling_at,
             falling_cycle);
  endtask

  // Start TCK again after a stop in Update-DR or Run-Test/Idle, with TMS low, and read the status
  task automatic restart_tck_status(output bit running, output bit done, output logic [18:0] fail_bits);
    real captured_at;
    tck_stopped = 1'b0;
    u_tap.scan_ir(MBIST_STATUS);
    u_tap.bist_status(running, done, fail_bits, captured_at);
  endtask

  // Check that the block is available and, once TCK runs again, that MBIST_STATUS shows the run
  // done; after a miss, settle the block as bist_settle does with settle_until_done
  task automatic run_done_check(input string what, input bit settle_until_done);
    bit running;
    bit done;
    logic [18:0] fail_bits;
    available_check(what, 64);
    restart_tck_status(running, done, fail_bits);
    if (running || !done || fail_bits != 19'h0) begin
      fail($sformatf("%s: MBIST_STATUS read running %0d done %0d fail %h once TCK ran again, expected the run done",
                     what, running, done, fail_bits));
      bist_settle(settle_until_done);
    end
  endtask

  // Poll MBIST_STATUS until a run that is pending or running has ended, so that the next step
  // finds an idle block; with until_done clear, a status of 0 ends the wait at once
  task automatic bist_settle(input bit until_done);
    bit running;
    bit done;
    logic [18:0] fail_bits;
    real captured_at;
    for (int i = 0; i < 2 * BIST_LIMIT_CYCLES / 100; i++) begin
      u_tap.bist_status(running, done, fail_bits, captured_at);
      if (!running && (done || !until_done)) begin
        return;
      end
    end
    fail("MBIST_STATUS never showed the end of a run");
  endtask

  // Poll MBIST_STATUS until the requested run shows running or done
  task automatic wait_run_start(input int limit, output bit started);
    bit running;
    bit done;
    logic [18:0] fail_bits;
    real captured_at;
    longint start;
    start = cycle;
    started = 1'b0;
    u_tap.scan_ir(MBIST_STATUS);
    while (!started && cycle - start < limit) begin
      u_tap.bist_status(running, done, fail_bits, captured_at);
      started = running || done;
    end
  endtask

  // Request BIST and keep the output stalled: the run must wait for the queued words
  task automatic bist_with_output_stalled(input string what, output real close_time);
    bit running;
    bit done;
    logic [18:0] fail_bits;
    real captured_at;
    $display("%s: request with %0d words queued and coded_ready low at %0.1f ns", what, words_queued(), $realtime);
    sources_stop();
    u_tap.bist_request();
    wait_cycles(BIST_CLOSE_CYCLES);
    close_time = $realtime;
    wait_cycles(STALL_AFTER_REQUEST);
    u_tap.scan_ir(MBIST_STATUS);
    u_tap.bist_status(running, done, fail_bits, captured_at);
    if (running || done) begin
      fail($sformatf("%s: MBIST_STATUS running %0d done %0d although %0d words could not leave", what, running, done,
                     words_queued()));
    end
    if (last_column_time > close_time) begin
      fail($sformatf("%s: a column started at %0.1f ns after the request closed the pixel ports", what,
                     last_column_time));
    end
  endtask

  // From a TAP reset on the idle block, scan a 1 into MBIST_START and stop TCK low after the
  // falling edge in Update-DR. The run must start with TCK stopped, close every port for the
  // idle run's length and leave the block available, and MBIST_STATUS must read done once TCK
  // runs again.
  task automatic stopped_tck_run(input string what);
    real falling_at;
    longint falling_cycle;
    longint opened;
    int offset;
    $display("%s: TAP reset at %0.1f ns", what, $realtime);
    tap_reset_to_idle();
    opened = ready_reopened_cycle[0];
    request_to_update(what, falling_at, falling_cycle);
    tck_stopped = 1'b1;
    close_watch_start(falling_cycle);
    wait_cycles(BIST_CLOSE_LIMIT + IDLE_RUN_CYCLES + 64);
    if (ready_reopened_cycle[0] < falling_cycle) begin
      fail($sformatf("%s: no run in %0d core cycles with TCK stopped, pix0_ready never closed", what,
                     cycle - falling_cycle));
    end
    close_watch_check(what);
    if (close_late_cycle < 0 && close_reopen_cycle >= 0) begin
      idle_run_check(what, falling_cycle, opened, offset);
    end
    run_done_check(what, 1'b1);
  endtask

  // TAP instructions, two BIST runs of the idle block, and BIST with temporal prediction on and
  // words queued behind a stalled output, followed by traffic that must stay spatial
  // The request with traffic comes in revolution 2, when the block holds the last motion word of
  // the scene, so that no word is left on offer across that run.
  task automatic test_bist_traffic();
    real requested;
    real close_time;
    int refused;
    longint opened;
    longint requested_cycle;
    int first_offset;
    int second_offset;
    load_scene(0, "motion");
    load_scene(1, "quiet");
    watchdog_ns = 2.0 * (scene_timeout(0, 2) + scene_timeout(1, 3)) * clk_period + 6.0e6;
    if (scene_load_cos[0] == 0 || scene_cos_valid[0] == 0 || scene_zero_motion[1] != 0 || scene_cos_valid[1] != 0
        || scene_columns[1] <= TEMPORAL_COLUMNS) begin
      fail("bist_traffic needs the motion scene with its table and a quiet scene past column 1028 without cos_valid");
    end
    for (int k = 0; k < 4; k++) begin
      source_extra[k] = 2 * k;
    end
    power_on(1000.0, 1000.0, 1000.0);

    // TAP instructions
    $display("bist_traffic: TAP instructions at %0.1f ns", $realtime);
    u_tap.idcode_check(1'b1, "IDCODE after the TAP reset");
    u_tap.idcode_check(1'b0, "IDCODE instruction");
    u_tap.scan_ir(BYPASS);
    u_tap.bypass_check("BYPASS instruction");
    u_tap.scan_ir(4'b0110);
    u_tap.bypass_check("unlisted instruction");
    u_tap.reset_by_tms();
    u_tap.idcode_check(1'b1, "IDCODE after five TMS cycles high");

    // Pause-IR and Pause-DR in the middle of scans, and Capture-IR followed at once by Update-IR
    u_tap.paused_scan_ir(BYPASS, "BYPASS loaded with a pause");
    u_tap.bypass_check("BYPASS loaded with a pause");
    u_tap.captured_ir_update();
    u_tap.paused_idcode_check("IDCODE selected by Capture-IR and Update-IR alone");

    // BIST of the idle block twice
    // The run length must not depend on where a request lands, so the two requests close the
    // pixel ports at offsets two core cycles apart, modulo four (a bank read), from the cycle in
    // which the ports last opened. The TAP scans ahead of the second request differ, so its TCK
    // edge is picked at offset 3 rather than 2; the check after the second run fails if the two
    // requests ever land at the same offset.
    $display("bist_traffic: first run on the idle block at %0.1f ns", $realtime);
    wait_request_offset(0);
    opened = ready_reopened_cycle[0];
    requested_cycle = cycle;
    requested = $realtime;
    u_tap.bist_request();
    wait_cycles(BIST_CLOSE_CYCLES);
    close_time = $realtime;
    wait_bist("first idle BIST", close_time);
    idle_run_time_check("first idle BIST", requested);
    idle_run_check("first idle BIST", requested_cycle, opened, first_offset);

    // A run requested with TCK stopped after Update-DR; the instruction loaded in Update-IR is
    // not checked the same way, since no instruction acts at the ports before a later TCK edge
    stopped_tck_run("BIST with TCK stopped in Update-DR");

    // The second run also has a second request during the run that must be ignored, and the
    // scene's first motion word offered after the request; the block holds no word, but the
    // port stays closed until the run ends, and the word becomes word 0 after it
    $display("bist_traffic: second run on the idle block at %0.1f ns", $realtime);
    wait_request_offset(3);
    opened = ready_reopened_cycle[0];
    requested_cycle = cycle;
    requested = $realtime;
    u_tap.bist_request();
    wait_cycles(BIST_CLOSE_CYCLES);
    close_time = $realtime;
    motion_slot = 0;
    motion_index = 0;
    motion_mode = SCENE;
    motion_enable = 1'b1;
    #3000;
    u_tap.bist_request();
    wait_bist("second idle BIST", close_time);
    idle_run_time_check("second idle BIST", requested);
    idle_run_check("second idle BIST", requested_cycle, opened, second_offset);
    if (second_offset == first_offset) begin
      fail($sformatf("bist_traffic: both idle requests closed the pixel ports at offset %0d, modulo four, from their opening",
                     first_offset));
    end

    // A TAP reset clears the status view of the finished run
    tap_reset_status_check("MBIST_STATUS after a TAP reset that follows a run");

    // Traffic until the temporal predictor is on, with the cosine table loaded
    configure(0, 1'b1);
    ready_mode = READY_RANDOM;
    ready_permille = 900;
    start_scene(0, -1, 1'b1);
    wait_columns(2048 + 40, scene_timeout(0, 2));
    for (int k = 0; k < 4; k++) begin
      wait_status(k, 16'h0001, 16'h0001, "partition STATUS with the temporal predictor on");
    end

    // Queue words behind a stalled output, then request BIST
    ready_mode = READY_LOW;
    wait_queued(QUEUED_WORDS, 20000);
    bist_with_output_stalled("bist_traffic", close_time);

    // A core-side write during the drain is acked and waits for the end of the run, which
    // clears cos_valid first; the next core-side write is refused while it waits
    u_ring.write_check(TOP_NODE, COS_VALID_REGISTER, 16'h0001, "COS_VALID write during the BIST drain");
    u_ring.error_check(1'b1, TOP_NODE, COS_ADDR_REGISTER, 16'h0000, "COS_ADDR write while a write waits for BIST");
    ready_mode = READY_RANDOM;
    wait_bist("BIST with words queued", close_time, 1'b1);
    if (sink_in_packet) begin
      fail("the output stopped inside a packet before BIST");
    end
    $display("bist_traffic: %0d words of scene %s came out before BIST", sink_index, scene_name[sink_slot]);
    u_ring.write_retry(TOP_NODE, COS_VALID_REGISTER, 16'h0000, 4, refused);
    wait_status(TOP_NODE, 16'h0000, 16'h0001, "cos_valid cleared before the quiet scene");

    // Traffic past column 1028 with cos_valid still clear: every header must say spatial
    temporal_allowed = 1'b0;
    start_scene(1, -1);
    wait_scene(scene_timeout(1, 3));
    u_ring.read_check(TOP_NODE, STATUS_REGISTER, 16'h0000, 16'h0001, "cos_valid after the quiet scene");
  endtask

  // Reset the core alone for a phase of its own
  task automatic reset_core(input int slot);
    mid_cycle();
    core_reset_assert(slot);
    #(CORE_RESET_MINIMUM);
    core_reset_release();
  endtask

  // Take no word until the scene starts again after a BIST run, then expect it whole
  task automatic scene_after_run(input int slot);
    sink_active = 1'b0;
    wait_cycles(200);
    start_scene(slot, -1);
    motion_mode = JUNK;
    wait_scene(scene_timeout(slot, 2));
  endtask

  // After a core reset, request BIST with TCK running against traffic, either with every
  // source streaming or with source 3 holding back beat 2 of a column. Every port must close
  // within BIST_CLOSE_LIMIT cycles of the falling edge of TCK in Update-DR, and the run must
  // start. The stream stops on the packet boundary before the first column that a partition did
  // not take whole, and after the run the scene must come out whole from its start, with no
  // word of a begun column.
  task automatic begun_column_run(input string what, input int slot, input bit hold_column);
    real falling_at;
    longint falling_cycle;
    bit started;
    reset_core(slot);
    ready_mode = READY_HIGH;
    start_scene(slot, -1);
    motion_mode = JUNK;
    wait_columns(BEGUN_PACKETS, scene_timeout(slot, 2));
    if (hold_column) begin
      source_cut[3] = 1'b1;
      while (!source_held[3]) begin
        @(posedge clk);
      end
      wait_cycles(2 * beat_interval());
      $display("%s: pix3 holds back beat 2 of column %0d at %0.1f ns", what, scene_column[3], $realtime);
    end
    request_to_update(what, falling_at, falling_cycle);
    close_watch_start(falling_cycle);
    u_tap.leave_update();
    wait_run_start(RUN_START_LIMIT, started);
    if (!started) begin
      fail($sformatf("%s: no run started within %0d core cycles of the request, with columns taken %0d %0d %0d %0d",
                     what, RUN_START_LIMIT, columns_taken[0], columns_taken[1], columns_taken[2], columns_taken[3]));
      source_cut[3] = 1'b0;
    end
    wait_bist(what, falling_at + (BIST_CLOSE_LIMIT + 1) * clk_period);
    close_watch_check(what);

    scene_after_run(slot);
  endtask

  // After a core reset, keep coded_ready low until back-pressure closes every pixel port, so
  // that each packer holds whole packets that the merger has no room for, then request BIST and
  // let the output run. Every packet of a column taken whole must come out before the run, and
  // after it the scene must come out whole from its start.
  task automatic stalled_output_run(input string what, input int slot);
    real close_time;
    real started;
    int waited;
    reset_core(slot);
    ready_mode = READY_LOW;
    start_scene(slot, -1);
    motion_mode = JUNK;
    started = $realtime;

    // Wait for the pixel ports to close
    waited = 0;
    while (waited < scene_timeout(slot, 1) && (last_accept_time < started || $realtime - last_accept_time
                                                < BACKED_UP_CYCLES * clk_period)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= scene_timeout(slot, 1)) begin
      fail($sformatf("%s: the pixel ports still took beats after %0d cycles with coded_ready low", what, waited));
    end
    $display("%s: pixel ports closed by back-pressure, columns taken %0d %0d %0d %0d", what, columns_taken[0],
             columns_taken[1], columns_taken[2], columns_taken[3]);

    bist_with_output_stalled(what, close_time);
    ready_mode = READY_HIGH;
    wait_bist(what, close_time);
    if (sink_in_packet) begin
      fail($sformatf("%s: the output stopped inside a packet before BIST", what));
    end

    scene_after_run(slot);
  endtask

  // After a core reset, with the sources aligned, hold back beat 3 of a column on pix1 while the
  // other sources stop after that column, so that the merger waits for partition 1. Beat 3 comes
  // one and a half TCK cycles before the falling edge of TCK in Update-DR of a BIST request, so
  // partition 1 is still coding the column when the request closes its port. The packets of that
  // column of every partition must come out before the run.
  task automatic late_column_run(input string what, input int slot);
    real falling_at;
    longint falling_cycle;
    int steps_before;
    int column;
    bit started;
    reset_core(slot);
    ready_mode = READY_HIGH;
    for (int k = 0; k < 4; k++) begin
      source_extra[k] = 0;
    end
    start_scene(slot, -1);
    motion_mode = JUNK;
    wait_columns(BEGUN_PACKETS, scene_timeout(slot, 2));

    // Hold back beat 3 on pix1 and stop the other sources after the same column
    source_cut_beat[1] = 3;
    source_cut[1] = 1'b1;
    while (!source_held[1]) begin
      @(posedge clk);
    end
    column = scene_column[1];
    for (int k = 0; k < 4; k++) begin
      source_stop[k] = 1'b1;
    end
    wait_cycles(4 * beat_interval());
    $display("%s: pix1 holds back beat 3 of column %0d, columns taken %0d %0d %0d %0d at %0.1f ns", what, column,
             columns_taken[0], columns_taken[1], columns_taken[2], columns_taken[3], $realtime);
    if (columns_taken[0] <= column || columns_taken[2] < column || columns_taken[3] < column) begin
      fail($sformatf("%s: the other sources did not take column %0d before the request", what, column));
    end

    // Release beat 3 as the TAP enters Exit1-DR, four steps into the DR scan
    u_tap.scan_ir(MBIST_START);
    steps_before = u_tap.steps;
    fork
      u_tap.scan_dr_to_update(1, 64'h1, falling_at);
      begin
        wait (u_tap.steps == steps_before + 4);
        source_cut[1] = 1'b0;
      end
    join
    falling_cycle = cycle;
    $display("%s: falling edge of TCK in Update-DR of MBIST_START at %0.1f ns, core cycle %0d", what, falling_at,
             falling_cycle);
    close_watch_start(falling_cycle);
    u_tap.leave_update();
    wait_cycles(BIST_CLOSE_LIMIT);
    if (columns_taken[1] != column + 1) begin
      fail($sformatf("%s: pix1 took %0d columns whole, expected %0d with beat 3 before the ports closed", what,
                     columns_taken[1], column + 1));
    end
    wait_run_start(RUN_START_LIMIT, started);
    if (!started) begin
      fail($sformatf("%s: no run started within %0d core cycles of the request", what, RUN_START_LIMIT));
    end
    wait_bist(what, falling_at + (BIST_CLOSE_LIMIT + 1) * clk_period);
    close_watch_check(what);
    source_cut_beat[1] = 2;

    scene_after_run(slot);
  endtask

  // BIST in the middle of revolution 2 with the temporal predictor on, then the scene again
  // from its start, which must stay spatial until 1,028 columns after the run
  task automatic test_bist_mid();
    real close_time;
    int dropped;
    int columns_before;
    load_scene(0, "motion");
    load_scene(1, "short");
    watchdog_ns = 3.0 * scene_timeout(0, 2) * clk_period + 8.0e6;
    if (scene_columns[0] <= 2048 + MID_AZIMUTH || scene_load_cos[0] == 0 || scene_cos_valid[0] == 0
        || scene_motion[0] != 3) begin
      fail("bist_mid needs the motion scene with its table, three motion words and more than two revolutions and a half");
    end
    power_on(1000.0, 1000.0, 1000.0);
    u_tap.idcode_check(1'b1, "IDCODE after the TAP reset");
    configure(0, 1'b1);
    ready_mode = READY_RANDOM;
    ready_permille = 850;
    motion_enable = 1'b1;
    start_scene(0, -1);
    wait_columns(2048 + MID_AZIMUTH, scene_timeout(0, 2));

    // Stop partition 0 at a column boundary, so that the others code columns ahead of its turn
    source_stop[0] = 1'b1;
    wait_cycles(HOLD_BACK_CYCLES);

    // Offer the scene's first motion word again; the block holds the words of revolutions 2
    // and 3, so it stays on offer across the run and must become word 0 after it
    motion_index = 0;
    wait_cycles(2);
    if (!motion_valid || motion_ready) begin
      fail("bist_mid: the first motion word is not waiting on the motion port at the request");
    end

    // Request BIST in mid-revolution while partition 0 codes one more column, whose packet and
    // those of the others for the same column must still be sent; a core-side write follows
    // during the run
    $display("bist_mid: request at azimuth %0d of revolution 2, %0.1f ns", MID_AZIMUTH, $realtime);
    for (int k = 1; k < 4; k++) begin
      source_stop[k] = 1'b1;
    end
    u_tap.bist_request_select();
    fork
      u_tap.bist_request_update();
      begin
        columns_before = new_columns[0];
        source_mode[0] = SCENE;
        source_stop[0] = 1'b0;
        while (new_columns[0] == columns_before) begin
          @(posedge clk);
        end
        source_stop[0] = 1'b1;
      end
    join
    wait_cycles(BIST_CLOSE_CYCLES);
    close_time = $realtime;
    wait_bist("BIST in mid-revolution", close_time, 1'b1, 1'b1);
    if (sink_in_packet) begin
      fail("the output stopped inside a packet before BIST");
    end
    dropped = 0;
    for (int k = 0; k < 4; k++) begin
      dropped += columns_taken[k] - sink_columns[k];
    end
    if (dropped == 0) begin
      fail("bist_mid: no partition had coded a column ahead of partition 0 at the request");
    end

    // Junk beats stand for the rest of the revolution on partitions 1 to 3, which must drop
    // them, and partition 0 starts at once; the table is loaded again, since BIST overwrote it
    for (int k = 0; k < 4; k++) begin
      source_extra[k] = 5 * k;
    end
    configure(0, 1'b1);
    start_scene(0, -1, 1'b1);
    wait_scene(scene_timeout(0, 3));

    // Requests against the short scene after a core reset, with zero_motion set, so that
    // motion_ready is high until a request closes it
    $display("bist_mid: requests against traffic on the short scene at %0.1f ns", $realtime);
    configure(1, 1'b1);
    begun_column_run("BIST with every source streaming", 1, 1'b0);
    begun_column_run("BIST with a column begun on pix3", 1, 1'b1);

    late_column_run("BIST as partition 1 codes the column due next", 1);
    stalled_output_run("BIST with the packers full", 1);
  endtask

  // Scene just past the temporal start with temporal_off set on one partition over the ring
  // before it starts: that partition's headers must say spatial and its words follow the model
  // with temporal_off on it, while the other partitions use the temporal predictor. At azimuth
  // 110 of revolution 1, lane 0 carries over 102 held ones in partition 0 and 46 in partition 3.
  // The offset scene follows.
  task automatic test_temporal_off();
    load_scene(0, "carry", $sformatf("expect_off%0d.hex", OFF_PARTITION));
    watchdog_ns = 4.0 * scene_timeout(0, 2) * clk_period + 1.0e6;
    if (scene_columns[0] < TEMPORAL_COLUMNS + 16 || scene_zero_motion[0] == 0) begin
      fail("temporal_off needs a scene with zero_motion that runs 16 columns past column 1028");
    end
    power_on(1000.0, 1000.0, 1000.0);

    // Set temporal_off on one partition and read every partition's CTRL back
    configure(0, 1'b1);
    $display("temporal_off: CTRL of partition %0d set at %0.1f ns", OFF_PARTITION, $realtime);
    u_ring.write_check(OFF_PARTITION, CTRL_REGISTER, 16'h0001, "partition CTRL temporal_off");
    for (int k = 0; k < 4; k++) begin
      u_ring.read_check(k, CTRL_REGISTER, {15'h0, k == OFF_PARTITION}, 16'hFFFF, "partition CTRL before the scene");
    end
    temporal_off_set[OFF_PARTITION] = 1'b1;

    // Code the scene at full rate
    ready_mode = READY_HIGH;
    start_scene(0, -1);

    // Read STATUS once every partition is past the temporal start
    wait_columns(TEMPORAL_COLUMNS + 4, scene_timeout(0, 2));
    $display("temporal_off: STATUS of every partition at column %0d, %0.1f ns", TEMPORAL_COLUMNS + 4, $realtime);
    for (int k = 0; k < 4; k++) begin
      wait_status(k, {15'h0, k != OFF_PARTITION}, 16'h0001, "partition STATUS past the temporal start");
    end
    wait_scene(scene_timeout(0, 2));
    largest_offset();
  endtask

  // After a core reset, the offset scene with temporal_off clear, its cosine table loaded and
  // its motion word for revolution 1 with d = -32768 and s = 0, compared with the model. The
  // offset is +32768 at azimuths 5 and 18, where every temporal prediction of revolution 1 is
  // the interpolated range plus 32768, limited to 65535, and -32767 at azimuth 12.
  task automatic largest_offset();
    u_ring.write_check(OFF_PARTITION, CTRL_REGISTER, 16'h0000, "partition CTRL temporal_off clear");
    temporal_off_set[OFF_PARTITION] = 1'b0;
    $display("largest_offset: core reset at %0.1f ns", $realtime);
    mid_cycle();
    core_reset_assert(1);
    load_scene(1, "offset");
    watchdog_ns = $realtime + 4.0 * scene_timeout(1, 2) * clk_period + 2.0e6;
    if (scene_load_cos[1] == 0 || scene_cos_valid[1] == 0 || scene_motion[1] != 1
        || scene_columns[1] < TEMPORAL_COLUMNS + 16) begin
      fail("largest_offset needs the offset scene with its table and motion word, 16 columns past column 1028");
    end
    #(CORE_RESET_MINIMUM);
    core_reset_release();
    configure(1, 1'b1);
    ready_mode = READY_HIGH;
    motion_enable = 1'b1;
    start_scene(1, -1);
    wait_scene(scene_timeout(1, 2));
  endtask

  // Shift phase output in scan shift and capture, set to 0 by the core reset in every mode, and
  // the banks disabled from the first cycle of test mode
  task automatic test_scan();
    int wrong;
    load_scene(0, "short");
    watchdog_ns = 4.0 * scene_timeout(0, 3) * clk_period + 1.0e6;
    power_on(1000.0, 1000.0, 1000.0);

    // Functional mode: the core reset clears the phase counter
    $display("scan: phase counter in functional mode at %0.1f ns", $realtime);
    mid_cycle();
    core_reset_assert(0);
    check_phase_held("functional mode");
    core_reset_release();

    // Enter shift four times, with beat j of a column in flight in every partition. In the RTL
    // a beat taken just before the change is still written to bank j on the shift phases,
    // which the bank models flag unless the banks are disabled in test mode.
    for (int beat = 0; beat < 4; beat++) begin
      configure(0, 1'b1);
      ready_mode = READY_HIGH;
      start_scene(0, -1);
      beats_in_flight(4'b1111, beat, 64);
      if (beat < 3) begin
        u_ring.armed = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        wait_cycles(4 * PHASE_STEPS);
        functional_again($sformatf("the return from shift with beat %0d in flight", beat));
      end
    end

    // Shift: the phase steps 0, 1, 2, 3 from the release of the reset. The ring monitor stops
    // here, because in a netlist the chains shift whatever the flops hold through ring_out.
    $display("scan: shift mode at %0.1f ns", $realtime);
    u_ring.armed = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    wait_cycles(6);
    phase_checks = 1'b1;
    for (int trial = 0; trial < 3; trial++) begin
      wait_cycles(trial + 1);
      mid_cycle();
      core_reset_assert(0);
      check_phase_held("shift");
      core_reset_release();
      wrong = 0;
      for (int i = 0; i < 4 * PHASE_STEPS; i++) begin
        @(posedge clk);
        if (scan_phase !== 2'(i % 4)) begin
          if (wrong == 0) begin
            fail($sformatf("shift: scan_phase %b at edge %0d after the reset, expected %0d", scan_phase, i + 1, i % 4));
          end
          wrong++;
        end
      end
      if (wrong > 1) begin
        fail($sformatf("shift: scan_phase wrong at %0d of %0d edges after the reset", wrong, 4 * PHASE_STEPS));
      end
    end
    // Shift alternating bits into every chain for long enough to fill the longest one. In the
    // RTL each pixK_ready keeps its function and toggles on the edges of its phase; in a
    // netlist its flop is a scan flop, which in shift takes what its chain brings, so the
    // alternating bits make it toggle on the edges of its phase there too, and a flop on
    // another phase's clock shows as a change on the wrong edge.
    $display("scan: alternating shift at %0.1f ns", $realtime);
    shift_steps(SHIFT_FILL_STEPS, 1'b1);
    for (int k = 0; k < 4; k++) begin
      if (shift_changes[k] < PHASE_STEPS) begin
        fail($sformatf("shift: pix%0d_ready changed on only %0d edges of its phase", k, shift_changes[k]));
      end
    end
    $display("scan: pixK_ready changed on %0d, %0d, %0d and %0d edges of its own phase in shift", shift_changes[0],
             shift_changes[1], shift_changes[2], shift_changes[3]);

    // Capture, twice: the phase stays known, and each idle port's ready changes on the two
    // pulses. Before each capture the chains are filled with zeros, which reach the flops
    // that have no reset, the core reset is pulsed in shift, and the chains shift zeros for
    // some more steps, in which the ports of the RTL reach their idle toggling. A netlist
    // then captures from a known state, and not from what the earlier shift or capture left
    // in its scan flops.
    for (int capture = 0; capture < 2; capture++) begin
      shift_steps(SHIFT_FILL_STEPS, 1'b0);
      mid_cycle();
      core_reset_assert(0);
      check_phase_held("shift before a capture");
      core_reset_release();
      shift_steps(PHASE_STEPS, 1'b0);
      for (int k = 0; k < 4; k++) begin
        capture_changes[k] = 0;
      end
      $display("scan: capture %0d at %0.1f ns", capture + 1, $realtime);
      scan_en = 1'b0;
      for (int i = 0; i < 2 * PHASE_STEPS; i++) begin
        @(posedge clk);
        if ($isunknown(scan_phase)) begin
          fail($sformatf("capture: scan_phase %b", scan_phase));
        end
      end
      check_capture_pulses(capture == 0 ? "first capture" : "second capture");
      mid_cycle();
      scan_en = 1'b1;
    end
    phase_checks = 1'b0;

    // Shift random bits into every chain after the captures, first to fill the longest chain
    // and then for the window that gives the shift power, in which about half of the scan
    // flops toggle on each edge of their phase
    mid_cycle();
    scan_en = 1'b1;
    $display("scan: random shift at %0.1f ns", $realtime);
    for (int i = 0; i < 4 * (SHIFT_FILL_STEPS + SHIFT_WINDOW_STEPS); i++) begin
      if (i == 4 * SHIFT_FILL_STEPS) begin
        $display("FIGURE shift_power_start_ns %0.1f", $realtime);
      end
      @(negedge clk);
      scan_in = 20'($urandom);
    end
    $display("FIGURE shift_power_end_ns %0.1f", $realtime);
    scan_in = 20'h0;

    // Functional mode again, from a core and a ring reset, since the shift left patterns in
    // the flops of both domains, with a scene compared
    functional_again("the return to functional mode");
    configure(0, 1'b1);
    ready_mode = READY_RANDOM;
    ready_permille = 800;
    start_scene(0, -1);
    wait_scene(scene_timeout(0, 3));
  endtask

  // Leave test mode under a core and a ring reset
  task automatic functional_again(input string what);
    $display("scan: functional mode again at %0.1f ns", $realtime);
    mid_cycle();
    core_reset_assert(0);
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(CORE_RESET_MINIMUM);
    #(RING_RESET_MINIMUM);
    check_phase_held(what);
    ring_rst_n = 1'b1;
    core_reset_release();
    wait_ring_cycles(8);
    u_ring.armed = 1'b1;
  endtask

  // Wait for a core cycle in which every partition of a mask takes beat j of a column, then
  // close every pixel source at once and return in the middle of the next cycle
  task automatic beats_in_flight(input logic [3:0] partitions, input int beat, input int columns);
    int waited;
    bit taken;
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
      taken = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (partitions[k] && (last_accept[k] != cycle - 1 || accepted_position[k] != beat)) begin
          taken = 1'b0;
        end
      end
    end while (!taken && waited < columns * 64 / lanes);
    if (!taken) begin
      fail($sformatf("no cycle in %0d in which partitions %b took beat %0d together", waited, partitions, beat));
    end
    for (int k = 0; k < 4; k++) begin
      source_mode[k] = IDLE;
      pix_valid[k] = 1'b0;
    end
    $display("scan: beat %0d taken by partitions %b at %0.1f ns, pixel sources closed", beat, partitions, $realtime);
    #(clk_period * 0.45 - 1.0);
  endtask

  // Shift a number of steps of four edges, one on each phase, with every scan input at 0, or
  // at 1 and 0 in turn from step to step
  task automatic shift_steps(input int steps, input bit alternate);
    for (int i = 0; i < steps; i++) begin
      scan_in = (alternate && i % 2 == 0) ? '1 : '0;
      repeat (4) @(posedge clk);
      #(clk_period * 0.45);
    end
    scan_in = 20'h0;
  endtask

  // Check scan_phase at 0 on a few edges while the core reset is held
  task automatic check_phase_held(input string what);
    #1;
    for (int i = 0; i < 3; i++) begin
      if (scan_phase !== 2'd0) begin
        fail($sformatf("%s: scan_phase %b during a core reset, expected 0", what, scan_phase));
      end
      @(posedge clk);
    end
    #(clk_period * 0.45);
  endtask

  // Workload scene behind random stalls on every port, and bursts of coded_ready after long
  // stalls in which the output must send a word in every cycle
  task automatic test_stalls();
    load_scene(0, "workload");
    watchdog_ns = 6.0 * scene_timeout(0, 3) * clk_period + 2.0e6;
    power_on(1000.0, 1000.0, 1000.0);
    configure(0, 1'b1);
    for (int k = 0; k < 4; k++) begin
      source_gap[k] = 120 + 40 * k;
      source_extra[k] = k;
    end
    ready_mode = READY_RANDOM;
    ready_permille = 750;
    motion_enable = 1'b1;
    start_scene(0, -1);
    wait_words(scene_words[0] / 4, scene_timeout(0, 3));

    // Bursts after long stalls, with no gaps at the pixel ports
    $display("stalls: ready bursts from %0.1f ns", $realtime);
    for (int k = 0; k < 4; k++) begin
      source_gap[k] = 0;
    end
    burst_low = 500;
    burst_high = 100;
    burst_phase = 0;
    burst_count = 0;
    burst_misses = 0;
    ready_mode = READY_BURST;
    while (burst_count < BURSTS) begin
      @(posedge clk);
    end
    $display("stalls: %0d bursts of %0d cycles done at %0.1f ns, %0d of %0d cycles checked without a word", burst_count,
             burst_high, $realtime, burst_misses, burst_checked);
    if (burst_checked < BURSTS * burst_high / 2) begin
      fail($sformatf("stalls: only %0d burst cycles had words queued", burst_checked));
    end
    if (burst_misses != 0) begin
      fail($sformatf("stalls: coded_valid low in %0d cycles of ready bursts with words queued", burst_misses));
    end

    // Random stalls to the end of the scene, with pauses inside columns once the temporal
    // predictor is on, since its reads of a bank wait until that bank's beat is done
    for (int k = 0; k < 4; k++) begin
      source_gap[k] = 200;
      source_pause[k] = 150;
    end
    ready_mode = READY_RANDOM;
    ready_permille = 600;
    wait_scene(scene_timeout(0, 4));
  endtask

  // End the run with its verdict
  task automatic finish_run();
    int total;
    if (kit_sram_bench::test_mode_accesses != 0) begin
      fail($sformatf("partition banks enabled on %0d clock edges in test mode", kit_sram_bench::test_mode_accesses));
    end
    total = errors + u_ring.errors + u_tap.errors;
    $display("test %s: %0d words compared, %0d ring frames, %0d errors", test_name, words_received,
             u_ring.frames_returned, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    sink_random ^= seed;
    motion_random ^= seed;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload": test_workload();
      "heavy": test_heavy();
      "motion": test_motion();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "ring": test_ring();
      "bist_traffic": test_bist_traffic();
      "bist_mid": test_bist_mid();
      "scan": test_scan();
      "stalls": test_stalls();
      "temporal_off": test_temporal_off();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
