// Partition scan shift testbench

module scan_shift_partition_tb;

  logic       clk = 1'b0;
  logic       rst_n;
  logic       ring_rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // The partition's clk pin carries its shift phase, so every edge here shifts
  lfc_partition dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (1'b0),
    .ring_rst_n      (ring_rst_n),
    .pix_valid       (1'b0),
    .pix_ready       (),
    .pix_data        (64'd0),
    .pix_first       (1'b0),
    .code_valid      (),
    .code_ready      (1'b0),
    .code_data       (),
    .code_last       (),
    .mot_req_valid   (),
    .mot_req_ready   (1'b0),
    .mot_req_azimuth (),
    .mot_req_rev     (),
    .mot_req_word    (),
    .mot_ans_valid   (1'b0),
    .mot_ans_shift   (7'd0),
    .mot_ans_offset  (17'd0),
    .mot_ans_enable  (1'b0),
    .ring_in_data    (8'd0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (),
    .ring_out_valid  (),
    .mbist_hold      (1'b0),
    .mbist_idle      (),
    .mbist_start     (1'b0),
    .mbist_done      (),
    .mbist_fail      (),
    .part_id         (2'd0),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #5 clk = ~clk;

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
      $fatal(1, "scan_shift_partition_tb: +shifts=N is missing");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "scan_shift_partition_tb: +log=FILE is missing");
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "scan_shift_partition_tb: cannot open %s", log_name);
    end
`ifdef SCAN_OBSERVE
    if (!$value$plusargs("observe=%s", observe_name) || !$value$plusargs("window=%d", window)) begin
      $fatal(1, "scan_shift_partition_tb: +observe=FILE and +window=N are missing");
    end
    observe_file = $fopen(observe_name, "w");
    if (observe_file == 0) begin
      $fatal(1, "scan_shift_partition_tb: cannot open %s", observe_name);
    end
`endif

    // Enter shift with both resets asserted, then release them
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    $display("scan_shift_partition_tb: shifting %0d bits into each of 4 chains", shifts);

    // Drive new inputs between edges, log every cycle as phase 0
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      scan_in = 4'($urandom);
      $fdisplay(log_file, "0 %01h %01h", scan_in, scan_out);
`ifdef SCAN_OBSERVE
      if (cycle >= shifts - window) begin
        $fwrite(observe_file, "%0d", cycle);
        for (int word = OBSERVED_WORDS - 1; word >= 0; word--) begin
          $fwrite(observe_file, " %h", observed[word * 4096 +: 4096]);
        end
        $fwrite(observe_file, "\n");
      end
`endif
      if (cycle % 1000 == 999) begin
        $display("scan_shift_partition_tb: %0d of %0d cycles", cycle + 1, shifts);
      end
    end

    $fclose(log_file);
`ifdef SCAN_OBSERVE
    $fclose(observe_file);
`endif
    $display("scan_shift_partition_tb: done");
    $finish;
  end

endmodule
