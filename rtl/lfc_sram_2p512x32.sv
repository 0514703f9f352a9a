// Two-port SRAM wrapper, 512 words of 32 bits

module lfc_sram_2p512x32 (
  input  logic        clk,
  input  logic        write_men,
  input  logic        write_wen,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_men,
  input  logic        read_ren,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        bist_en,
  input  logic        bist_write_men,
  input  logic        bist_write_wen,
  input  logic [8:0]  bist_write_addr,
  input  logic [31:0] bist_write_data,
  input  logic        bist_read_men,
  input  logic        bist_read_ren,
  input  logic [8:0]  bist_read_addr
);

  logic [31:0] unused_write_dout;

  // Port A writes and port B reads; both clocks are the core clock
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (write_men),
    .A_WEN       (write_wen),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_write_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_write_men),
    .A_BIST_WEN  (bist_write_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_write_addr),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_men),
    .B_WEN       (1'b0),
    .B_REN       (read_ren),
    .B_ADDR      (read_addr),
    .B_DIN       (32'h0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_read_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read_ren),
    .B_BIST_ADDR (bist_read_addr),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
