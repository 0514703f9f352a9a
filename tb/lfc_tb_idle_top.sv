// Block with idle data ports for the BIST benches
`timescale 1ns / 1ps

module lfc_tb_idle_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic [3:0]  pix_ready,
  output logic        coded_valid,
  output logic        motion_ready
);

  // No pixel, motion or ring input, the coded stream always taken, and functional mode
  lfc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix0_valid     (1'b0),
    .pix0_ready     (pix_ready[0]),
    .pix0_data      (64'h0),
    .pix0_first     (1'b0),
    .pix1_valid     (1'b0),
    .pix1_ready     (pix_ready[1]),
    .pix1_data      (64'h0),
    .pix1_first     (1'b0),
    .pix2_valid     (1'b0),
    .pix2_ready     (pix_ready[2]),
    .pix2_data      (64'h0),
    .pix2_first     (1'b0),
    .pix3_valid     (1'b0),
    .pix3_ready     (pix_ready[3]),
    .pix3_data      (64'h0),
    .pix3_first     (1'b0),
    .coded_valid    (coded_valid),
    .coded_ready    (1'b1),
    .coded_data     (),
    .coded_last     (),
    .motion_valid   (1'b0),
    .motion_ready   (motion_ready),
    .motion_data    (32'h0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'h0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (),
    .scan_phase     ()
  );

endmodule
