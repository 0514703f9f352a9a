// Memory BIST pattern bench
`timescale 1ns / 1ps

module lfc_tb_bist;

  localparam real RING_PERIOD = 50.0;
  localparam real JTAG_PERIOD = 40.0;

  // Minimum reset low time of the core and ring resets
  localparam real RESET_MINIMUM = 200.0;

  // Core cycles in which an idle block raises every pixK_ready at least once
  localparam int READY_WINDOW = 200;

  // The pattern is about 120 us long
  localparam real WATCHDOG_NS = 1.0e6;

  // Settings
  real         clk_period = 9.708;
  string       pattern = "tests/cases/mbist.svf";
  string       stuck_sram = "";
  logic [18:0] fail_expected = 19'h0;
  int          errors = 0;

  // Clocks, with start offsets that share no period
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  int   cycle = 0;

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

  initial begin
    #13.13;
    forever begin
      #(JTAG_PERIOD / 2.0);
      jtag_tck = ~jtag_tck;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Block ports; the data ports stay idle
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  wire         jtag_trst_n;
  wire         jtag_tms;
  wire         jtag_tdi;
  wire         jtag_tdo;
  wire  [3:0]  pix_ready;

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
    .coded_valid  (),
    .motion_ready ()
  );

  lfc_tb_tap u_tap (
    .jtag_tck (jtag_tck),
    .jtag_tms (jtag_tms),
    .jtag_tdi (jtag_tdi),
    .jtag_tdo (jtag_tdo)
  );

  assign jtag_trst_n = u_tap.trst_n;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // Longest stretch of core cycles with every pixK_ready low
  int last_ready = -1;
  int closed_from = -1;
  int closed_cycles = 0;
  int reopened_at = -1;

  always @(posedge clk) begin
    if (rst_n && |pix_ready) begin
      if (cycle - last_ready > closed_cycles && last_ready >= 0) begin
        closed_cycles = cycle - last_ready;
        closed_from = last_ready;
        reopened_at = cycle;
      end
      last_ready = cycle;
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.1f ns", $realtime));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin : main
    string verdict;
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("stuck_sram=%s", stuck_sram));
    if (!$value$plusargs("fail=%h", fail_expected)) begin
      fail_expected = 19'h0;
    end
    if ((stuck_sram == "") != (fail_expected == 19'h0)) begin
      fail("+stuck_sram and +fail must be given together");
    end
    $display("bist: pattern %s, %s, clk period %0.3f ns", pattern,
             stuck_sram == "" ? "no SRAM stuck" : $sformatf("%s stuck, expecting fail bits %h", stuck_sram, fail_expected),
             clk_period);

    // Core and ring resets, released before the pattern starts with its own TAP reset
    #0.3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MINIMUM);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (READY_WINDOW) @(posedge clk);

    u_tap.play_pattern(pattern);
    if (u_tap.pattern_verdict(fail_expected, verdict)) begin
      $display("bist: the replay went as expected, %s", verdict);
    end else begin
      fail($sformatf("the replay did not go as expected, %s", verdict));
    end

    // The pixel ports close for the run and open again after it
    repeat (READY_WINDOW) @(posedge clk);
    $display("bist: the pixel ports were closed for %0d core cycles, from cycle %0d to %0d", closed_cycles, closed_from,
             reopened_at);
    if (closed_cycles < 10240) begin
      fail($sformatf("the pixel ports were closed for %0d core cycles, less than the March test's 10,240", closed_cycles));
    end

    if (errors + u_tap.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors + u_tap.errors);
    end
    $finish;
  end

endmodule
