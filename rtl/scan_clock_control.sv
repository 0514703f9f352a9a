// Scan clock control

module scan_clock_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] phase_clk,
  output logic [1:0] scan_phase
);

  logic       counter_rst_n;
  logic [1:0] phase_counter;
  logic       scan_en_sampled;
  logic       scan_en_previous;
  logic       capture_first;
  logic       capture_second;
  logic       capture_window;
  logic [3:0] gate_enable;

  // Every flop here runs on the ungated clk in every mode and is left out of the scan chains,
  // because these flops make the shift phases and the capture pulses.

  // Counter reset, direct in test mode so that phase 0 follows the first edge after rst_n rises
  lfc_reset_sync u_counter_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (counter_rst_n)
  );

  // Phase counter
  always_ff @(posedge clk or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      phase_counter <= 2'd0;
    end else if (test_mode) begin
      phase_counter <= phase_counter + 2'd1;
    end
  end

  assign scan_phase = phase_counter;

  // Detect the fall of scan_en
  always_ff @(posedge clk or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      scan_en_sampled  <= 1'b0;
      scan_en_previous <= 1'b0;
    end else begin
      scan_en_sampled  <= scan_en;
      scan_en_previous <= scan_en_sampled;
    end
  end

  // Open the capture window for two cycles
  always_ff @(posedge clk or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      capture_first  <= 1'b0;
      capture_second <= 1'b0;
    end else begin
      capture_first  <= test_mode & scan_en_previous & ~scan_en_sampled;
      capture_second <= capture_first;
    end
  end

  assign capture_window = capture_first | capture_second;

  // Gate enables by mode
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!test_mode) begin
        gate_enable[k] = 1'b1;
      end else if (scan_en) begin
        gate_enable[k] = (phase_counter == 2'(k));
      end else begin
        gate_enable[k] = capture_window;
      end
    end
  end

  // Phase clock gates
  for (genvar k = 0; k < 4; k++) begin : g_phase
    lfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[k]),
      .test_enable (1'b0),
      .gated_clk   (phase_clk[k])
    );
  end

endmodule
