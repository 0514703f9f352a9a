// Kit SRAM models with a stuck read bit

// Test mode as the block bench drives it, and the bank accesses seen while it is set. Benches
// that never set test_mode leave the check idle.
package kit_sram_bench;
  bit test_mode = 1'b0;
  int test_mode_accesses = 0;
endpackage

// Stick one read data bit in the SRAM whose instance path holds every comma-separated name of
// +stuck_sram (such as u_part2,u_bank1). +stuck_bit picks the bit (0 by default) and
// +stuck_value its level (0 by default). Without +stuck_sram the data passes unchanged.
module kit_sram_stuck_bit #(
  parameter int WIDTH = 64
) (
  input  wire [WIDTH-1:0] core_data,
  output wire [WIDTH-1:0] read_data
);

  string            names;
  int               bit_index = 0;
  int               level = 0;
  bit               stuck = 1'b0;
  logic [WIDTH-1:0] mask = '0;
  logic [WIDTH-1:0] value = '0;

  // Find every name of a comma-separated list in a path
  function automatic bit path_holds(input string path, input string list);
    int start;
    bit found;
    start = 0;
    for (int stop = 0; stop <= list.len(); stop++) begin
      if (stop == list.len() || list.getc(stop) == ",") begin
        found = 1'b0;
        for (int index = 0; index + stop - start <= path.len(); index++) begin
          if (path.substr(index, index + stop - start - 1) == list.substr(start, stop - 1)) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          return 1'b0;
        end
        start = stop + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    if ($value$plusargs("stuck_sram=%s", names)) begin
      stuck = path_holds($sformatf("%m"), names);
    end
    if (!$value$plusargs("stuck_bit=%d", bit_index)) begin
      bit_index = 0;
    end
    if (!$value$plusargs("stuck_value=%d", level)) begin
      level = 0;
    end
    if (stuck) begin
      if (bit_index < 0 || bit_index >= WIDTH) begin
        $display("ERROR %m: +stuck_bit=%0d is outside the %0d-bit read data", bit_index, WIDTH);
        $fatal(1, "stuck bit outside the word");
      end
      mask[bit_index] = 1'b1;
      value[bit_index] = level[0];
      $display("kit SRAM model %m: read data bit %0d stuck at %0d", bit_index, level[0]);
    end
  end

  assign read_data = (core_data & ~mask) | value;

endmodule

// Single-port SRAM, 1024 words of 64 bits
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (10)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  kit_sram_stuck_bit #(
    .WIDTH (64)
  ) u_fault (
    .core_data (core_dout),
    .read_data (A_DOUT)
  );

  // Flag every enabled edge in test mode, since the partition banks must stay disabled then
  always @(posedge A_CLK) begin
    if (kit_sram_bench::test_mode && (A_MEN || A_BIST_MEN)) begin
      kit_sram_bench::test_mode_accesses++;
      if (kit_sram_bench::test_mode_accesses <= 8) begin
        $display("ERROR at %0.1f ns: %m enabled in test mode (A_MEN %b, A_BIST_MEN %b, A_WEN %b, A_REN %b, A_ADDR %0d)",
                 $realtime, A_MEN, A_BIST_MEN, A_WEN, A_REN, A_ADDR);
      end
    end
  end

endmodule

// Single-port SRAM, 1024 words of 16 bits
module RM_IHPSG13_1P_1024x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  wire [15:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (10)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  kit_sram_stuck_bit #(
    .WIDTH (16)
  ) u_fault (
    .core_data (core_dout),
    .read_data (A_DOUT)
  );

endmodule

// Two-port SRAM, 512 words of 32 bits; the stuck bit is on the read port B
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] core_b_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (core_b_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  kit_sram_stuck_bit #(
    .WIDTH (32)
  ) u_fault (
    .core_data (core_b_dout),
    .read_data (B_DOUT)
  );

endmodule
