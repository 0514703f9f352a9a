// Block scan shift testbench

module scan_shift_block_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        jtag_trst_n;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic [1:0]  scan_phase;

  lfc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix0_valid     (1'b0),
    .pix0_ready     (),
    .pix0_data      (64'd0),
    .pix0_first     (1'b0),
    .pix1_valid     (1'b0),
    .pix1_ready     (),
    .pix1_data      (64'd0),
    .pix1_first     (1'b0),
    .pix2_valid     (1'b0),
    .pix2_ready     (),
    .pix2_data      (64'd0),
    .pix2_first     (1'b0),
    .pix3_valid     (1'b0),
    .pix3_ready     (),
    .pix3_data      (64'd0),
    .pix3_first     (1'b0),
    .coded_valid    (),
    .coded_ready    (1'b0),
    .coded_data     (),
    .coded_last     (),
    .motion_valid   (1'b0),
    .motion_ready   (),
    .motion_data    (32'd0),
    .ring_clk       (1'b0),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .jtag_tck       (1'b0),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (1'b0),
    .jtag_tdi       (1'b0),
    .jtag_tdo       (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_phase     (scan_phase)
  );

  always #5 clk = ~clk;

  // Chains 4K to 4K+3 shift on phase K, chain 16+K on phase K
  function automatic int chain_phase(int chain);
    return chain < 16 ? chain / 4 : chain - 16;
  endfunction

  int shifts;
  int log_file;
  string log_name;

  // Every described flop, and where the check writes their values
`ifdef SCAN_OBSERVE
  `include "scan_observe.svh"
  int window;
  int observe_file;
  string observe_name;
`endif

  initial begin
    if (!$value$plusargs("shifts=%d", shifts)) begin
      $fatal(1, "scan_shift_block_tb: +shifts=N is missing");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "scan_shift_block_tb: +log=FILE is missing");
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "scan_shift_block_tb: cannot open %s", log_name);
    end
`ifdef SCAN_OBSERVE
    if (!$value$plusargs("observe=%s", observe_name) || !$value$plusargs("window=%d", window)) begin
      $fatal(1, "scan_shift_block_tb: +observe=FILE and +window=N are missing");
    end
    observe_file = $fopen(observe_name, "w");
    if (observe_file == 0) begin
      $fatal(1, "scan_shift_block_tb: cannot open %s", observe_name);
    end
`endif

    // Enter shift with every reset asserted, then release them. Five cycles of reset leave
    // a phase counter that the reset misses away from 0.
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;
    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n       = 1'b1;
    ring_rst_n  = 1'b1;
    jtag_trst_n = 1'b1;
    if (scan_phase != 2'd0) begin
      $fatal(1, "scan_shift_block_tb: scan_phase is %0d after the core reset", scan_phase);
    end
    repeat (8) @(negedge clk);
    $display("scan_shift_block_tb: shifting %0d bits into each of 20 chains", shifts);

    // Drive a chain's input just after its own shift edge, log every cycle
    for (int cycle = 0; cycle < 4 * shifts; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 20; chain++) begin
        if (2'(chain_phase(chain) + 1) == scan_phase) begin
          scan_in[chain] = 1'($urandom);
        end
      end
      $fdisplay(log_file, "%0d %05h %05h", scan_phase, scan_in, scan_out);
`ifdef SCAN_OBSERVE
      if (cycle >= 4 * shifts - window) begin
        $fwrite(observe_file, "%0d", cycle);
        for (int word = OBSERVED_WORDS - 1; word >= 0; word--) begin
          $fwrite(observe_file, " %h", observed[word * 4096 +: 4096]);
        end
        $fwrite(observe_file, "\n");
      end
`endif
      if (cycle % 2000 == 1999) begin
        $display("scan_shift_block_tb: %0d of %0d cycles", cycle + 1, 4 * shifts);
      end
    end

    $fclose(log_file);
`ifdef SCAN_OBSERVE
    $fclose(observe_file);
`endif
    $display("scan_shift_block_tb: done");
    $finish;
  end

endmodule
