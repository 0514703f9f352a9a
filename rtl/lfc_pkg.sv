// Markdale-LFC package

package lfc_pkg;

  localparam int LANES = 2;

  // Bins of one lane in a column, and the longest code they can give
  localparam int LANE_BINS = 64 / LANES;
  localparam int CODE_BITS = 7 * LANE_BINS + 2;

  // Close one lane's column: the code right-aligned in bits, valid for one cycle
  typedef struct packed {
    logic                 valid;
    logic [7:0]           length;
    logic [CODE_BITS-1:0] bits;
  } lane_code_t;

endpackage
