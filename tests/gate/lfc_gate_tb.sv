// Gate-level JTAG and BIST testbench
`timescale 1ns / 1ps

module lfc_gate_tb;

  localparam real CLK_PERIOD  = 9.708;
  localparam real RING_PERIOD = 50.0;
  localparam real TCK_PERIOD  = 40.0;

  // Twice the specification's minimum low time of every reset
  localparam real CORE_RESET_LENGTH = 400.0;
  localparam real TAP_RESET_LENGTH  = 320.0;

  localparam logic [3:0]  IDCODE         = 4'b0001;
  localparam logic [3:0]  MBIST_START    = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS   = 4'b1001;
  localparam logic [3:0]  BYPASS         = 4'b1111;
  localparam logic [31:0] IDCODE_DEFAULT = 32'h14C46001;

  // A run is March C- on 1,024 words (ten operations a word), and the pixel ports of an idle
  // block stay closed for 10,253 core cycles. The upper bound leaves room for the TAP handshake
  // and the status polling.
  localparam int MARCH_CYCLES      = 10240;
  localparam int BIST_LIMIT_CYCLES = 12100;

  // Cycles in which every ready must have been high once, before the request and after the run
  localparam int READY_WINDOW = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        jtag_tck = 1'b0;
  logic        jtag_trst_n = 1'b1;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  wire         tap_trst_n;
  wire         tap_tms;
  wire         tap_tdi;
  wire         player_tms;
  wire         player_tdi;
  bit          replaying = 1'b0;
  logic [3:0]  pix_ready;
  logic        coded_valid;
  logic        motion_ready;

  lfc_tb_idle_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (tap_trst_n),
    .jtag_tms     (tap_tms),
    .jtag_tdi     (tap_tdi),
    .jtag_tdo     (jtag_tdo),
    .pix_ready    (pix_ready),
    .coded_valid  (coded_valid),
    .motion_ready (motion_ready)
  );

  // Pattern player, which takes the TAP pins while it replays
  lfc_tb_tap u_player (
    .jtag_tck (jtag_tck),
    .jtag_tms (player_tms),
    .jtag_tdi (player_tdi),
    .jtag_tdo (jtag_tdo)
  );

  assign tap_trst_n = jtag_trst_n & u_player.trst_n;
  assign tap_tms = replaying ? player_tms : jtag_tms;
  assign tap_tdi = replaying ? player_tdi : jtag_tdi;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  always #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;

  string       check_name = "reset";
  int          errors[string];
  logic [31:0] idcode_expected;
  logic [18:0] fail_expected;
  string       pattern_path;
  int          cycle = 0;
  int          tck_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge jtag_tck) begin
    tck_cycle <= tck_cycle + 1;
  end

  // Report one miss of the running check
  function automatic void fail(input string message);
    if (!errors.exists(check_name)) begin
      errors[check_name] = 0;
    end
    errors[check_name]++;
    if (errors[check_name] <= 20) begin
      $display("lfc_gate_tb: ERROR %s at %0.1f ns: %s", check_name, $realtime, message);
    end
  endfunction

  // TDO must change only on a falling TCK edge, once the TAP has left its reset
  real tck_fall_time = -1.0;
  bit  tdo_watch = 1'b0;

  always @(negedge jtag_tck) begin
    tck_fall_time = $realtime;
  end

  always @(jtag_tdo) begin
    if (tdo_watch && $realtime != tck_fall_time) begin
      fail($sformatf("jtag_tdo changed to %b away from a falling edge of jtag_tck", jtag_tdo));
    end
  end

  // Drive TMS and TDI after a falling edge, sample TDO at the next rising edge
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge jtag_tck);
    jtag_tms = tms_value;
    jtag_tdi = tdi_value;
    @(posedge jtag_tck);
    tdo_value = jtag_tdo;
  endtask

  task automatic move(input bit tms_value);
    bit unused;
    step(tms_value, 1'b0, unused);
  endtask

  // Shift from Shift-IR or Shift-DR and leave in Exit1
  task automatic shift(input int length, input logic [63:0] value, output logic [63:0] captured);
    bit tdo_value;
    captured = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], tdo_value);
      captured[i] = tdo_value;
    end
  endtask

  // Scan the instruction register from Run-Test/Idle back to it
  task automatic scan_ir(input int length, input logic [63:0] value, output logic [63:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(length, value, captured);
    move(1'b1);
    move(1'b0);
  endtask

  // Load an instruction and check the Capture-IR pattern
  task automatic load(input logic [3:0] instruction);
    logic [63:0] captured;
    scan_ir(4, {60'd0, instruction}, captured);
    if (captured[3:0] != 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
    end
  endtask

  // Scan a data register from Run-Test/Idle back to it; the cycle of Capture-DR is returned, and
  // the TCK and core cycles of the edge that captures are kept
  int capture_tck;
  int capture_core;

  task automatic scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured,
                         output int capture_cycle);
    move(1'b1);
    move(1'b0);
    capture_cycle = cycle;
    move(1'b0);
    capture_tck = tck_cycle;
    capture_core = cycle;
    shift(length, value, captured);
    move(1'b1);
    move(1'b0);
  endtask

  // Pulse jtag_trst_n and release it with TMS at the given level
  task automatic tap_release(input bit tms_value);
    tdo_watch = 1'b0;
    @(negedge jtag_tck);
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b0;
    #(TAP_RESET_LENGTH);
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    jtag_tms = tms_value;
    tdo_watch = 1'b1;
  endtask

  // Reset the TAP and hold TMS high through the three cycles that follow
  task automatic tap_reset();
    tap_release(1'b1);
    repeat (3) @(posedge jtag_tck);
  endtask

  // Check the selected data register's length by a pattern shifted through it. The last bit
  // shifted in is 0, so that MBIST_START requests no run.
  task automatic length_check(input int length, input string what);
    logic [63:0] pattern;
    logic [63:0] captured;
    int          unused;
    pattern = 64'h9E37_79B9_7F4A_7C15;
    pattern[length + 23] = 1'b0;
    scan_dr(length + 24, pattern, captured, unused);
    if (captured[length +: 24] != pattern[23:0]) begin
      fail($sformatf("%s: a pattern came back as %h, expected %h after %0d bits", what,
                     captured[length +: 24], pattern[23:0], length));
    end
  endtask

  task automatic idcode_check(input string what);
    logic [63:0] captured;
    int          unused;
    scan_dr(32, 64'd0, captured, unused);
    if (captured[31:0] != idcode_expected) begin
      fail($sformatf("%s: IDCODE read %h, expected %h", what, captured[31:0], idcode_expected));
    end
  endtask

  task automatic bypass_check(input string what);
    logic [63:0] captured;
    logic [15:0] pattern;
    int          unused;
    pattern = 16'hB38F;
    scan_dr(16, {48'd0, pattern}, captured, unused);
    if (captured[15:0] != {pattern[14:0], 1'b0}) begin
      fail($sformatf("%s: bypass shifted out %h for %h, expected %h", what, captured[15:0], pattern,
                     {pattern[14:0], 1'b0}));
    end
  endtask

  // Read MBIST_STATUS, which must be the current instruction
  task automatic status(output bit running, output bit done, output logic [18:0] fail_bits,
                        output int capture_cycle);
    logic [63:0] captured;
    scan_dr(21, 64'd0, captured, capture_cycle);
    running = captured[20];
    done = captured[19];
    fail_bits = captured[18:0];
  endtask

  function automatic string sram_names(input logic [18:0] fail_bits);
    string names;
    names = "";
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (fail_bits[bit_index]) begin
        if (bit_index < 16) begin
          names = {names, $sformatf(" u_part%0d/u_bank%0d", bit_index / 4, bit_index % 4)};
        end else begin
          names = {names, bit_index == 16 ? " u_cosine" : bit_index == 17 ? " u_fifo_low" : " u_fifo_high"};
        end
      end
    end
    return names;
  endfunction

  // Cycles with an open port from the request on, and the last cycle each ready was high.
  // The ports must stay closed between the first and the last status capture that show the
  // run, since done reaches the TAP through a synchronizer and is seen only at a later capture.
  bit port_watch = 1'b0;
  int open_cycles[$];
  int ready_high[5] = '{default: -1};

  always @(posedge clk) begin
    if (port_watch && (|pix_ready || motion_ready || coded_valid)) begin
      open_cycles.push_back(cycle);
    end
    for (int port = 0; port < 4; port++) begin
      if (pix_ready[port]) begin
        ready_high[port] <= cycle;
      end
    end
    if (motion_ready) begin
      ready_high[4] <= cycle;
    end
  end

  // First core cycle with a pixK_ready high once a run has been seen
  bit reopen_watch = 1'b0;
  int reopen_cycle = -1;

  always @(posedge clk) begin
    if (reopen_watch && |pix_ready && reopen_cycle < 0) begin
      reopen_cycle <= cycle;
    end
  end

  task automatic ready_check(input int from_cycle, input string what);
    string names[5] = '{"pix0_ready", "pix1_ready", "pix2_ready", "pix3_ready", "motion_ready"};
    for (int port = 0; port < 5; port++) begin
      if (ready_high[port] < from_cycle) begin
        fail($sformatf("%s stayed low for the %0d core cycles %s", names[port], cycle - from_cycle, what));
      end
    end
  endtask

  // TAP from its reset, every instruction and register length
  task automatic test_jtag();
    logic [63:0] captured;
    int          unused;
    check_name = "jtag";
    $display("lfc_gate_tb: jtag: TAP reset, expecting IDCODE %h", idcode_expected);

    // TMS is ignored on the first two TCK edges after the release and followed from the third
    tap_release(1'b0);
    repeat (2) @(posedge jtag_tck);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(8, 64'd0, captured);
    if (captured[7:0] != 8'h00) begin
      fail($sformatf("TDO shifted %b, so the TAP followed TMS on the first two TCK edges after its reset",
                     captured[7:0]));
    end
    tap_release(1'b0);
    repeat (3) @(posedge jtag_tck);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(32, 64'd0, captured);
    move(1'b1);
    move(1'b0);
    if (captured[31:0] != idcode_expected) begin
      fail($sformatf("IDCODE read %h with TMS low from the third TCK edge after the TAP reset, expected %h",
                     captured[31:0], idcode_expected));
    end

    // IDCODE selected by Test-Logic-Reset, and its length
    tap_reset();
    move(1'b0);
    idcode_check("IDCODE after jtag_trst_n");
    length_check(32, "IDCODE");

    // Instruction register length and Capture-IR
    scan_ir(12, 64'h1B6, captured);
    if (captured[11:0] != {8'hB6, 4'b0001}) begin
      fail($sformatf("a 12-bit instruction scan shifted out %h, expected %h", captured[11:0], {8'hB6, 4'b0001}));
    end
    $display("lfc_gate_tb: jtag: IDCODE, register lengths and Capture-IR checked at %0.1f ns", $realtime);

    // IDCODE by its code
    load(BYPASS);
    load(IDCODE);
    idcode_check("IDCODE instruction");

    // BYPASS and every unlisted code
    for (int code = 0; code < 16; code++) begin
      if (4'(code) inside {IDCODE, MBIST_START, MBIST_STATUS}) begin
        continue;
      end
      load(4'(code));
      bypass_check($sformatf("instruction %b", 4'(code)));
    end
    $display("lfc_gate_tb: jtag: BYPASS and the unlisted codes checked at %0.1f ns", $realtime);

    // BIST registers before any request
    load(MBIST_STATUS);
    scan_dr(21, 64'd0, captured, unused);
    if (captured[20:0] != 21'd0) begin
      fail($sformatf("MBIST_STATUS read %h before any request, expected 0", captured[20:0]));
    end
    length_check(21, "MBIST_STATUS");
    load(MBIST_START);
    length_check(1, "MBIST_START");
    load(MBIST_STATUS);
    scan_dr(21, 64'd0, captured, unused);
    if (captured[20:0] != 21'd0) begin
      fail($sformatf("MBIST_STATUS read %h after MBIST_START scans ending on 0, expected 0", captured[20:0]));
    end

    // Five TMS cycles high from Shift-DR return to Test-Logic-Reset and IDCODE
    load(BYPASS);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    repeat (5) move(1'b1);
    move(1'b0);
    idcode_check("IDCODE after five TMS cycles high");
    $display("lfc_gate_tb: jtag: BIST registers and the TMS reset checked at %0.1f ns", $realtime);
  endtask

  // One BIST run of all 19 SRAMs through the TAP, with a second request during it when asked
  task automatic bist_run(input string what, input bit request_again);
    bit          running;
    bit          done;
    logic [18:0] fail_bits;
    logic [63:0] captured;
    int          capture_cycle;
    int          request_cycle;
    int          running_cycle;
    int          last_running_cycle;
    int          done_cycle;
    int          elapsed;
    int          open_count;
    int          last_open;
    int          unused;
    int          request_tck;
    int          request_core;
    int          waiting_tck;
    int          waiting_core;
    int          done_tck;
    int          done_core;
    running_cycle = -1;
    last_running_cycle = -1;
    done_cycle = -1;
    waiting_tck = -1;
    waiting_core = -1;
    done_tck = -1;
    done_core = -1;
    reopen_watch = 1'b0;
    reopen_cycle = -1;

    // Request, then poll the status
    load(MBIST_START);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(1, 64'd1, captured);
    move(1'b1);
    request_cycle = cycle;
    open_cycles.delete();
    port_watch = 1'b1;
    move(1'b0);
    request_tck = tck_cycle;
    request_core = cycle;
    $display("lfc_gate_tb: bist: %s requested at %0.1f ns, core cycle %0d", what, $realtime, request_cycle);
    load(MBIST_STATUS);
    while (cycle - request_cycle < BIST_LIMIT_CYCLES + 2000) begin
      status(running, done, fail_bits, capture_cycle);
      if (running && done) begin
        fail("MBIST_STATUS shows running and done together");
      end
      if (done && running_cycle < 0) begin
        fail("MBIST_STATUS shows done before it showed the run");
      end
      if (running_cycle < 0 && !running && !done && fail_bits != 19'd0) begin
        fail($sformatf("MBIST_STATUS reads fail %h before the run started", fail_bits));
      end
      if (running) begin
        last_running_cycle = capture_cycle;
      end
      if (!done) begin
        waiting_tck = capture_tck;
        waiting_core = capture_core;
      end else if (done_tck < 0) begin
        done_tck = capture_tck;
        done_core = capture_core;
      end
      if (running && running_cycle < 0) begin
        running_cycle = capture_cycle;
        reopen_watch = 1'b1;
        $display("lfc_gate_tb: bist: %s running from core cycle %0d or earlier", what, running_cycle);
      end

      // Request again during the run, which must be ignored
      if (running && request_again && capture_cycle - running_cycle > 2000) begin
        request_again = 1'b0;
        load(MBIST_START);
        scan_dr(1, 64'd1, captured, unused);
        load(MBIST_STATUS);
        $display("lfc_gate_tb: bist: %s requested again during the run at %0.1f ns", what, $realtime);
      end
      if (done) begin
        done_cycle = capture_cycle;
        break;
      end
    end

    // Result and time
    port_watch = 1'b0;
    if (running_cycle < 0) begin
      fail($sformatf("%s: MBIST_STATUS never showed the run", what));
    end
    if (done_cycle < 0) begin
      fail($sformatf("%s: no done within %0d core cycles of the request", what, BIST_LIMIT_CYCLES + 2000));
      return;
    end
    elapsed = done_cycle - request_cycle;
    $display("lfc_gate_tb: bist: %s done seen %0d core cycles after the request, fail bits %h%s", what, elapsed,
             fail_bits, sram_names(fail_bits));
    if (fail_bits != fail_expected) begin
      fail($sformatf("%s: fail bits %h%s, expected %h", what, fail_bits, sram_names(fail_bits), fail_expected));
    end
    if (elapsed < MARCH_CYCLES || elapsed > BIST_LIMIT_CYCLES) begin
      fail($sformatf("%s: done came %0d core cycles after the request, outside %0d to %0d", what, elapsed,
                     MARCH_CYCLES, BIST_LIMIT_CYCLES));
    end

    // Ports closed through the run
    open_count = 0;
    last_open = request_cycle;
    foreach (open_cycles[index]) begin
      if (open_cycles[index] >= running_cycle && open_cycles[index] <= last_running_cycle) begin
        open_count++;
      end else if (open_cycles[index] < running_cycle) begin
        last_open = open_cycles[index];
      end
    end
    $display("lfc_gate_tb: bist: %s ports last open %0d core cycles after the request", what,
             last_open - request_cycle);
    if (open_count != 0) begin
      fail($sformatf("%s: a pixel or motion ready or coded_valid was high in %0d core cycles of the run", what,
                     open_count));
    end

    // No run left behind, and the ports open again
    repeat (READY_WINDOW) @(posedge clk);
    reopen_watch = 1'b0;
    $display("lfc_gate_tb: bist: %s done first captured %0d TCK cycles (%0d core cycles) after the request's Update-DR",
             what, done_tck - request_tck, done_core - request_core);
    $display("lfc_gate_tb: bist: %s not done at %0d TCK cycles (%0d core cycles), pixK_ready high at %0d core cycles",
             what, waiting_tck - request_tck, waiting_core - request_core, reopen_cycle - request_core);
    status(running, done, fail_bits, capture_cycle);
    if (running || !done || fail_bits != fail_expected) begin
      fail($sformatf("%s: MBIST_STATUS running %0d done %0d fail %h after the run, expected done and fail %h",
                     what, running, done, fail_bits, fail_expected));
    end
    ready_check(cycle - READY_WINDOW, $sformatf("after the %s", what));
  endtask

  // Two runs, the second one clearing the first one's status, then a TAP reset
  task automatic test_bist();
    bit          running;
    bit          done;
    logic [18:0] fail_bits;
    int          capture_cycle;
    check_name = "bist";
    ready_check(cycle - READY_WINDOW, "before the first request");
    bist_run("first run", 1'b1);
    bist_run("second run", 1'b0);

    // A TAP reset clears the status view
    tap_reset();
    move(1'b0);
    load(MBIST_STATUS);
    status(running, done, fail_bits, capture_cycle);
    if (running || done || fail_bits != 19'd0) begin
      fail($sformatf("MBIST_STATUS running %0d done %0d fail %h after jtag_trst_n, expected 0", running, done,
                     fail_bits));
    end
  endtask

  // Replay the BIST pattern file, which must go as the stuck SRAMs, if any, make it go
  task automatic test_pattern();
    string verdict;
    check_name = "pattern";
    $display("lfc_gate_tb: pattern: replaying %s, expecting fail bits %h", pattern_path, fail_expected);
    replaying = 1'b1;
    u_player.play_pattern(pattern_path);
    replaying = 1'b0;
    if (u_player.errors != 0) begin
      fail($sformatf("the player reported %0d errors", u_player.errors));
    end
    if (u_player.pattern_verdict(fail_expected, verdict)) begin
      $display("lfc_gate_tb: pattern: %0d TCK cycles, as expected: %s", u_player.pattern_tck_cycles, verdict);
    end else begin
      fail($sformatf("not as expected: %s", verdict));
    end
  endtask

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path)) begin
      pattern_path = "tests/cases/mbist.svf";
    end
    if (!$value$plusargs("idcode=%h", idcode_expected)) begin
      idcode_expected = IDCODE_DEFAULT;
    end

    // Fail bits of the SRAMs that a fault run sticks
    if (!$value$plusargs("fail=%h", fail_expected)) begin
      fail_expected = 19'd0;
    end

    // Power on with every reset low, asserted after time 0 so that the flops see its edge
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_reset();
    repeat (READY_WINDOW) @(posedge clk);
    $display("lfc_gate_tb: resets released by %0.1f ns", $realtime);

    test_jtag();
    test_bist();
    test_pattern();

    // One result line for each check
    foreach (errors[name]) begin
      $display("lfc_gate_tb: %s: %0d errors", name, errors[name]);
    end
    $display("lfc_gate_tb: check jtag %s", errors.exists("jtag") || errors.exists("reset") ? "FAIL" : "pass");
    $display("lfc_gate_tb: check bist %s", errors.exists("bist") ? "FAIL" : "pass");
    $display("lfc_gate_tb: check pattern %s", errors.exists("pattern") ? "FAIL" : "pass");
    $finish;
  end

endmodule
