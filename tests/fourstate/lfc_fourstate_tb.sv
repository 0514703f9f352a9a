// Four-state check of the block's control outputs
`timescale 1ns / 1ps

module lfc_fourstate_tb;

  localparam real CLK_PERIOD = 9.708;
  localparam real RING_PERIOD = 50.0;
  localparam real JTAG_PERIOD = 40.0;

  // Clocks
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg jtag_tck = 1'b0;

  initial begin
    #1.37;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #7.77;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #13.13;
    forever #(JTAG_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  // Block ports, every input at a known value from the start
  reg         rst_n = 1'b1;
  reg         ring_rst_n = 1'b1;
  reg         jtag_trst_n = 1'b1;
  reg  [3:0]  pix_valid = 4'h0;
  reg  [63:0] pix_data = 64'h0;
  reg  [3:0]  pix_first = 4'h0;
  wire [3:0]  pix_ready;
  wire        coded_valid;
  reg         coded_ready = 1'b1;
  wire [63:0] coded_data;
  wire        coded_last;
  reg         motion_valid = 1'b0;
  wire        motion_ready;
  reg  [31:0] motion_data = 32'h0;
  reg  [7:0]  ring_in_data = 8'h00;
  reg         ring_in_valid = 1'b0;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  reg         jtag_tms = 1'b1;
  reg         jtag_tdi = 1'b0;
  wire        jtag_tdo;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [19:0] scan_in = 20'h0;
  wire [19:0] scan_out;
  wire [1:0]  scan_phase;

  lfc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix0_valid     (pix_valid[0]),
    .pix0_ready     (pix_ready[0]),
    .pix0_data      (pix_data),
    .pix0_first     (pix_first[0]),
    .pix1_valid     (pix_valid[1]),
    .pix1_ready     (pix_ready[1]),
    .pix1_data      (pix_data),
    .pix1_first     (pix_first[1]),
    .pix2_valid     (pix_valid[2]),
    .pix2_ready     (pix_ready[2]),
    .pix2_data      (pix_data),
    .pix2_first     (pix_first[2]),
    .pix3_valid     (pix_valid[3]),
    .pix3_ready     (pix_ready[3]),
    .pix3_data      (pix_data),
    .pix3_first     (pix_first[3]),
    .coded_valid    (coded_valid),
    .coded_ready    (coded_ready),
    .coded_data     (coded_data),
    .coded_last     (coded_last),
    .motion_valid   (motion_valid),
    .motion_ready   (motion_ready),
    .motion_data    (motion_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_phase     (scan_phase)
  );

  integer unknown = 0;
  reg     core_checks = 1'b0;
  reg     ring_checks = 1'b0;
  reg     jtag_checks = 1'b0;
  integer words = 0;

  // Report an unknown output, a few times at most
  task report(input [8*16-1:0] name, input [3:0] value);
    begin
      unknown = unknown + 1;
      if (unknown <= 10) begin
        $display("UNKNOWN %0s = %b at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  // Check the core-clock control outputs on every edge
  always @(posedge clk) begin
    if (core_checks) begin
      if (^pix_ready === 1'bx) report("pixK_ready", pix_ready);
      if (^coded_valid === 1'bx) report("coded_valid", coded_valid);
      if (^coded_last === 1'bx) report("coded_last", coded_last);
      if (^motion_ready === 1'bx) report("motion_ready", motion_ready);
      if (^scan_phase === 1'bx) report("scan_phase", scan_phase);
      if (coded_valid === 1'b1) words = words + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checks && ^ring_out_valid === 1'bx) report("ring_out_valid", ring_out_valid);
  end

  always @(posedge jtag_tck) begin
    if (jtag_checks && ^jtag_tdo === 1'bx) report("jtag_tdo", jtag_tdo);
  end

  // Offer four columns on every port, starting at azimuth 0, at the pacing of the block
  task send_columns(input integer count);
    integer beat;
    begin
      for (beat = 0; beat < 4 * count; beat = beat + 1) begin
        @(posedge clk);
        pix_valid <= 4'hF;
        pix_first <= beat == 0 ? 4'hF : 4'h0;
        pix_data <= {16'd1000 + beat, 16'd1010 + beat, 16'd1020 + beat, 16'd1030 + beat};
        @(posedge clk);
        while (pix_ready !== 4'hF) @(posedge clk);
        pix_valid <= 4'h0;
      end
    end
  endtask

  // Send one ring frame
  task ring_frame(input [39:0] frame);
    integer i;
    begin
      for (i = 0; i < 5; i = i + 1) begin
        @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data <= frame[39 - 8 * i -: 8];
      end
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
    end
  endtask

  // Shift the IDCODE register out from Test-Logic-Reset
  task idcode_scan;
    integer i;
    begin
      @(negedge jtag_tck) jtag_tms <= 1'b0;
      @(negedge jtag_tck) jtag_tms <= 1'b1;
      @(negedge jtag_tck) jtag_tms <= 1'b0;
      @(negedge jtag_tck) jtag_tms <= 1'b0;
      for (i = 0; i < 32; i = i + 1) begin
        @(negedge jtag_tck) jtag_tms <= i == 31;
      end
      @(negedge jtag_tck) jtag_tms <= 1'b1;
      @(negedge jtag_tck) jtag_tms <= 1'b0;
    end
  endtask

  initial begin
    // Assert every reset from an unknown start and check the outputs while they are held
    #150.3;
    $display("fourstate: resets asserted at %0.1f ns", $realtime);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #5;
    core_checks = 1'b1;
    ring_checks = 1'b1;
    jtag_checks = 1'b1;
    #995;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    $display("fourstate: resets released at %0.1f ns, outputs checked since the assertion", $realtime);

    // Idle, then traffic, a ring read and an IDCODE scan
    repeat (200) @(posedge clk);
    $display("fourstate: idle outputs checked at %0.1f ns", $realtime);
    fork
      send_columns(6);
      begin
        @(posedge clk);
        motion_data <= 32'h0000_0000;
        motion_valid <= 1'b1;
        @(posedge clk);
        while (motion_ready !== 1'b1) @(posedge clk);
        motion_valid <= 1'b0;
      end
      ring_frame({8'h40, 8'h00, 16'h0000, 8'h00});
      idcode_scan;
    join
    repeat (600) @(posedge clk);
    $display("fourstate: traffic done at %0.1f ns, %0d cycles with coded_valid", $realtime, words);

    // Scan shift and capture after a core reset in test mode
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    scan_en = 1'b0;
    repeat (8) @(negedge clk);
    $display("fourstate: scan shift and capture checked at %0.1f ns", $realtime);

    // Back to functional mode through a core reset
    rst_n = 1'b0;
    test_mode = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    $display("fourstate: functional mode again at %0.1f ns", $realtime);

    if (unknown > 0) begin
      $display("FOURSTATE FAIL: %0d unknown control outputs", unknown);
    end else if (words == 0) begin
      $display("FOURSTATE FAIL: no coded word came out");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
