// BIST request timing bench
`timescale 1ns / 1ps

module bist_timing_tb;

  localparam real CLK_OFFSET = 1.37;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_OFFSET = 7.77;
  localparam real TCK_PERIOD = 40.0;
  localparam real RESET_MINIMUM = 200.0;
  localparam int  TAP_RELEASE_CYCLES = 3;
  localparam int  READY_WINDOW = 200;
  localparam int  WATCH_FROM = 10;
  localparam int  WATCH_CYCLES = 300;
  localparam int  RUN_LIMIT_CYCLES = 12000;
  localparam int  REOPEN_GAP = 100;
  localparam int  DONE_HOLD = 16;
  localparam int  FIRST_SLOT = 100;
  localparam real WATCHDOG_NS = 1.0e6;

  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] CAPTURE_DR = 4'd3;

  // Settings
  string test = "";
  string pattern = "tests/cases/mbist.svf";
  real   clk_period = 9.708;
  real   tck_offset = 13.13;
  int    rti_cycles = 12;
  real   rise_lead = 300.0;
  int    fall_cycles = 20;
  int    stop_after = 0;
  int    stop_slots = 0;
  int    stop_first = -1;
  int    errors = 0;

  function automatic void read_settings();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("tck_offset=%f", tck_offset));
    void'($value$plusargs("rti_cycles=%d", rti_cycles));
    void'($value$plusargs("rise_lead=%f", rise_lead));
    void'($value$plusargs("fall_cycles=%d", fall_cycles));
    void'($value$plusargs("stop_after=%d", stop_after));
    void'($value$plusargs("stop_slots=%d", stop_slots));
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks and counters
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   jtag_tck = 1'b0;
  longint cycle = 0;
  int     slot = 0;
  int     falls = 0;
  real    last_fall = -1.0;

  task automatic clk_generator();
    #(CLK_OFFSET);
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      cycle++;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic ring_generator();
    #(RING_OFFSET);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  endtask

  function automatic bit slot_stopped(input int index);
    return stop_slots > 0 && index >= stop_first && index < stop_first + stop_slots;
  endfunction

  // Slot s rises at tck_offset + 40 s + 20 and falls at tck_offset + 40 (s + 1). A stopped slot
  // keeps TCK low. Sampling 1 ps ahead of the rise gives exactly what the rising edge loads.
  task automatic tck_generator();
    #(tck_offset);
    forever begin
      if (slot_stopped(slot)) begin
        #(TCK_PERIOD);
      end else begin
        #(TCK_PERIOD / 2.0 - 0.001);
        before_rise();
        #0.001;
        jtag_tck = 1'b1;
        #(TCK_PERIOD / 2.0);
        jtag_tck = 1'b0;
        falls++;
        last_fall = $realtime;
      end
      slot++;
    end
  endtask

  function automatic real slot_fall(input int index);
    return tck_offset + TCK_PERIOD * (index + 1);
  endfunction

  // Block ports
  logic       rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic       bench_trst_n = 1'b1;
  wire        jtag_trst_n;
  wire        jtag_tms;
  wire        jtag_tdi;
  wire        jtag_tdo;
  wire  [3:0] pix_ready;
  wire        coded_valid;
  wire        motion_ready;

  lfc_tb_idle_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .pix_ready    (pix_ready),
    .coded_valid  (coded_valid),
    .motion_ready (motion_ready)
  );

  lfc_tb_tap u_tap (
    .jtag_tck (jtag_tck),
    .jtag_tms (jtag_tms),
    .jtag_tdi (jtag_tdi),
    .jtag_tdo (jtag_tdo)
  );

  assign jtag_trst_n = bench_trst_n & u_tap.trst_n;

  // TAP request, handshake and status, seen ahead of each rising TCK edge
  logic   request_seen = 1'b0;
  logic   release_seen = 1'b0;
  real    request_rises [$];
  real    release_falls [$];
  int     release_counts [$];
  bit     sampling = 1'b0;
  real    falling_at = -1.0;
  longint falling_cycle = 0;
  int     tck_index = 0;
  int     first_running = -1;
  int     last_running = -1;
  int     first_done = -1;
  longint first_running_cycle = -1;
  longint last_running_cycle = -1;
  longint first_done_cycle = -1;
  int     done_samples = 0;
  int     status_faults = 0;
  real    captures_at [$];
  logic [20:0] captures_seen [$];

  function automatic void before_rise();
    logic [20:0] view;
    if (dut.dut.u_tap.mbist_request !== request_seen) begin
      request_seen = dut.dut.u_tap.mbist_request;
      if (request_seen) begin
        request_rises.push_back(last_fall);
      end
    end
    if (dut.dut.u_tap.release_wait !== release_seen) begin
      release_seen = dut.dut.u_tap.release_wait;
      if (!release_seen) begin
        release_falls.push_back(last_fall);
        release_counts.push_back(falls);
      end
    end

    // Captures that the TAP makes, for the pattern replay
    if (dut.dut.u_tap.state == CAPTURE_DR && dut.dut.u_tap.instruction == MBIST_STATUS) begin
      captures_at.push_back($realtime + 0.001);
      captures_seen.push_back(dut.dut.u_tap.status_view);
    end

    // Status that a Capture-DR on this edge would load
    if (sampling) begin
      view = dut.dut.u_tap.status_view;
      if (view[20] && view[19]) begin
        status_faults++;
      end
      if (first_running < 0 && view[19]) begin
        status_faults++;
      end
      if (first_running < 0 && !view[20] && view[19:0] != 20'h0) begin
        status_faults++;
      end
      if (view[20]) begin
        if (first_running < 0) begin
          first_running = tck_index;
          first_running_cycle = cycle - falling_cycle;
        end
        if (first_done >= 0 || (last_running >= 0 && last_running != tck_index - 1)) begin
          status_faults++;
        end
        last_running = tck_index;
        last_running_cycle = cycle - falling_cycle;
      end
      if (view[19]) begin
        if (first_done < 0) begin
          first_done = tck_index;
          first_done_cycle = cycle - falling_cycle;
        end
        if (view[18:0] != 19'h0) begin
          status_faults++;
        end
        done_samples++;
      end else if (first_done >= 0) begin
        status_faults++;
      end
      tck_index++;
    end
  endfunction

  // Port and controller watch, sampled mid-cycle: a flop set on a rising clk edge shows here
  // with that edge's number in cycle
  longint last_high [4] = '{-1, -1, -1, -1};
  longint gap_from [4] = '{-1, -1, -1, -1};
  longint gap_to [4] = '{-1, -1, -1, -1};
  int     gaps [4] = '{0, 0, 0, 0};
  longint controller_busy_cycle = -1;
  bit     watch_controller = 1'b0;

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst_n && pix_ready[k]) begin
        if (last_high[k] >= 0 && cycle - last_high[k] > REOPEN_GAP) begin
          gap_from[k] = last_high[k];
          gap_to[k] = cycle;
          gaps[k]++;
        end
        last_high[k] = cycle;
      end
    end
    if (watch_controller && controller_busy_cycle < 0 && dut.dut.u_mbist.state != 0) begin
      controller_busy_cycle = cycle;
    end
  end

  // Power-on resets, an idle block and MBIST_START in the instruction register
  task automatic power_on();
    #0.3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bench_trst_n = 1'b0;
    #(RESET_MINIMUM + 50.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge jtag_tck);
    bench_trst_n = 1'b1;
    u_tap.leave_reset(TAP_RELEASE_CYCLES);
    u_tap.move(1'b0);
    if (test != "pattern") begin
      u_tap.scan_ir(MBIST_START);
    end
    repeat (READY_WINDOW) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      if (last_high[k] < cycle - 4) begin
        fail($sformatf("pix%0d_ready not in its idle pattern before the request", k));
      end
    end
    if (dut.dut.u_mbist.state != 0 || coded_valid) begin
      fail("the block is not idle before the request");
    end
  endtask

  // Scan a 1 into MBIST_START with its falling edge in Update-DR on the given slot
  task automatic request_on_slot(input int index, output real falling_time);
    if (slot > index - 6) begin
      fail($sformatf("slot %0d is already too close for a scan", index));
    end
    wait (slot > index - 6);
    u_tap.scan_dr_to_update(1, 64'h1, falling_time);
    if (falling_time < slot_fall(index) - 0.01 || falling_time > slot_fall(index) + 0.01) begin
      fail($sformatf("the falling edge in Update-DR came at %0.3f ns, planned %0.3f ns", falling_time,
                     slot_fall(index)));
    end
  endtask

  function automatic real overlap(input real first_from, input real first_to, input real second_from,
                                   input real second_to);
    real from;
    real to;
    from = first_from > second_from ? first_from : second_from;
    to = first_to < second_to ? first_to : second_to;
    return to > from ? to - from : 0.0;
  endfunction

  // Request A with rst_n low, a core reset release, and request B after it
  task automatic reset_test();
    int     slot_a;
    int     slot_b;
    real    fall_a;
    real    fall_b;
    real    reset_at;
    real    rise_at;
    real    close_at;
    int     close_falls;
    real    stopped_ns;
    longint rise_cycle;
    longint b_cycle;
    int     rise_falls;
    int     running_falls;
    bit     tap_took;
    bit     controller_took;
    bit     ports_closed;
    bit     a_ran;
    string  outcome;
    string  rise_stop;
    real    stop_from;
    real    stop_to;

    slot_a = FIRST_SLOT;
    slot_b = slot_a + rti_cycles + 5 + stop_slots;
    if (stop_slots > 0) begin
      stop_first = slot_a + 1 + stop_after;
      if (stop_after < 1 || stop_first + stop_slots > slot_b - 5) begin
        fail("the TCK stop must lie inside Run-Test/Idle between the requests");
      end
    end
    reset_at = slot_fall(slot_a) - fall_cycles * clk_period;
    rise_at = slot_fall(slot_b) - rise_lead;
    if (rise_at <= slot_fall(slot_a) || rise_at - reset_at < RESET_MINIMUM) begin
      fail($sformatf("rst_n would rise at %0.3f ns, before request A or within its minimum low time", rise_at));
    end
    $display("reset: rti_cycles %0d, rise_lead %0.3f ns, tck_offset %0.3f ns, stop after %0d for %0d slots",
             rti_cycles, rise_lead, tck_offset, stop_after, stop_slots);

    // Drive rst_n, watch the controller from the release
    fork
      begin
        #(reset_at - $realtime);
        rst_n = 1'b0;
        #(rise_at - reset_at);
        rst_n = 1'b1;
        rise_cycle = cycle;
        rise_falls = falls;
        watch_controller = 1'b1;
      end
    join_none

    request_on_slot(slot_a, fall_a);
    if (rst_n) begin
      fail("request A came with rst_n high");
    end
    request_on_slot(slot_b, fall_b);
    b_cycle = cycle;
    running_falls = falls - rise_falls;
    a_ran = controller_busy_cycle >= 0;

    // Watch a few hundred core cycles
    repeat (WATCH_FROM) @(posedge clk);
    ports_closed = 1'b1;
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      if (pix_ready != 4'h0) begin
        ports_closed = 1'b0;
      end
    end
    tap_took = 1'b0;
    foreach (request_rises[i]) begin
      if (request_rises[i] > fall_b - 0.01 && request_rises[i] < fall_b + 0.01) begin
        tap_took = 1'b1;
      end
    end
    controller_took = controller_busy_cycle >= 0;
    close_at = -1.0;
    close_falls = -1;
    foreach (release_falls[i]) begin
      if (release_falls[i] > rise_at && close_at < 0.0) begin
        close_at = release_falls[i];
        close_falls = release_counts[i] - rise_falls;
      end
    end

    // Take out the stopped time between the release and B
    stopped_ns = 0.0;
    for (int s = stop_first; s >= 0 && s < stop_first + stop_slots; s++) begin
      stopped_ns += overlap(slot_fall(s) - TCK_PERIOD, slot_fall(s), rise_at, fall_b);
    end

    // Place the rise against the TCK stop, from the last fall before it to the first rise after it
    rise_stop = "none";
    if (stop_slots > 0) begin
      stop_from = slot_fall(stop_first - 1);
      stop_to = slot_fall(stop_first + stop_slots - 1) + TCK_PERIOD / 2.0;
      rise_stop = rise_at < stop_from ? "before" : rise_at < stop_to ? "during" : "after";
    end

    if (a_ran) begin
      fail("request A started a run");
    end
    if (tap_took != controller_took || controller_took != ports_closed) begin
      fail($sformatf("the TAP took B %0d, the controller %0d, ports closed %0d", tap_took, controller_took,
                     ports_closed));
    end
    if (close_at < 0.0) begin
      fail("the handshake of request A never closed after rst_n rose");
    end else if ((fall_b > close_at + 0.01) != tap_took) begin
      fail($sformatf("the handshake closed at %0.3f ns, B fell at %0.3f ns, and the TAP took B %0d", close_at,
                     fall_b, tap_took));
    end
    outcome = tap_took ? "taken" : "ignored";
    $display("RESULT reset tck_offset=%0.3f rti_cycles=%0d rise_lead=%0.3f stop_after=%0d stop_slots=%0d",
             tck_offset, rti_cycles, rise_lead, stop_after, stop_slots, " fall_cycles=%0d rise_ns=%0.3f", fall_cycles,
             rise_at,
             " low_ns=%0.3f rise_clk_phase=%0.3f rise_tck_phase=%0.3f after_ns=%0.3f running_ns=%0.3f",
             rise_at - reset_at, rise_at - CLK_OFFSET - clk_period / 2.0 - clk_period * (rise_cycle - 1),
             rise_at - tck_offset - TCK_PERIOD * $floor((rise_at - tck_offset) / TCK_PERIOD), fall_b - rise_at,
             fall_b - rise_at - stopped_ns,
             " falls=%0d core_edges=%0d close_ns=%0.3f close_falls=%0d outcome=%s tap=%0d controller=%0d ports=%0d",
             running_falls, b_cycle - rise_cycle, close_at - rise_at, close_falls,
             outcome, tap_took, controller_took, ports_closed, " taken_cycles=%0d rise_stop=%s",
             controller_took ? controller_busy_cycle - b_cycle : -1, rise_stop);
  endtask

  // Request on the idle block and watch the run to its end
  task automatic length_test();
    real    fall_r;
    longint limit;
    $display("length: tck_offset %0.3f ns", tck_offset);
    request_on_slot(FIRST_SLOT, fall_r);
    falling_at = fall_r;
    falling_cycle = cycle;
    sampling = 1'b1;
    watch_controller = 1'b1;
    limit = cycle + RUN_LIMIT_CYCLES;
    while (cycle < limit && !(done_samples >= DONE_HOLD && gaps[0] > 0 && gaps[1] > 0 && gaps[2] > 0 && gaps[3] > 0)) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    sampling = 1'b0;
    if (first_running < 0 || first_done < 0 || done_samples < DONE_HOLD) begin
      fail($sformatf("no run seen to its end within %0d core cycles", RUN_LIMIT_CYCLES));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (gaps[k] != 1) begin
        fail($sformatf("pix%0d_ready closed %0d times, expected once", k, gaps[k]));
        return;
      end
    end
    if (controller_busy_cycle < 0) begin
      fail("the BIST controller never left IDLE");
      return;
    end
    if (status_faults != 0) begin
      fail($sformatf("%0d status samples out of order: 0, then running, then done alone", status_faults));
    end
    $display("RESULT length tck_offset=%0.3f falling_ns=%0.3f falling_clk_phase=%0.3f", tck_offset, falling_at,
             falling_at - CLK_OFFSET - clk_period / 2.0 - clk_period * (falling_cycle - 1),
             " first_running_tck=%0.1f first_running_cycles=%0d last_running_tck=%0.1f last_running_cycles=%0d",
             first_running + 0.5, first_running_cycle, last_running + 0.5, last_running_cycle,
             " first_done_tck=%0.1f first_done_cycles=%0d", first_done + 0.5, first_done_cycle,
             " taken_cycles=%0d", controller_busy_cycle - falling_cycle,
             " ready_last=%0d,%0d,%0d,%0d ready_first=%0d,%0d,%0d,%0d gap=%0d,%0d,%0d,%0d",
             gap_from[0] - falling_cycle, gap_from[1] - falling_cycle, gap_from[2] - falling_cycle,
             gap_from[3] - falling_cycle, gap_to[0] - falling_cycle, gap_to[1] - falling_cycle,
             gap_to[2] - falling_cycle, gap_to[3] - falling_cycle, gap_to[0] - gap_from[0],
             gap_to[1] - gap_from[1], gap_to[2] - gap_from[2], gap_to[3] - gap_from[3]);
  endtask

  // Replay the BIST pattern on the idle block
  task automatic pattern_test();
    string verdict;
    bit    passed;
    real   request_at;
    string verdict_word;
    $display("pattern: %s, tck_offset %0.3f ns", pattern, tck_offset);
    u_tap.play_pattern(pattern);
    passed = u_tap.pattern_verdict(19'h0, verdict);
    if (!passed) begin
      fail($sformatf("the replay did not pass: %s", verdict));
    end
    if (request_rises.size() != 1 || captures_at.size() != 2) begin
      fail($sformatf("%0d requests and %0d status captures seen, expected 1 and 2", request_rises.size(),
                     captures_at.size()));
      return;
    end
    request_at = request_rises[0];
    verdict_word = passed ? "pass" : "fail";
    $display("RESULT pattern tck_offset=%0.3f verdict=%s early_tck=%0.1f early_status=%06h final_tck=%0.1f",
             tck_offset, verdict_word, (captures_at[0] - request_at) / TCK_PERIOD, captures_seen[0],
             (captures_at[1] - request_at) / TCK_PERIOD, " final_status=%06h closed=%0d", captures_seen[1],
             gap_to[0] - gap_from[0]);
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin : main
    read_settings();
    fork
      clk_generator();
      ring_generator();
      tck_generator();
    join_none
    power_on();
    case (test)
      "reset": reset_test();
      "length": length_test();
      "pattern": pattern_test();
      default: fail($sformatf("no test named '%s'", test));
    endcase
    if (errors + u_tap.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors + u_tap.errors);
    end
    $finish;
  end

endmodule
