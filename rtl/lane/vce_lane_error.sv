// Error unit: carry-propagate add of the tree pair, rounded and saturated.
module vce_lane_error
  import vce_pkg::*;
(
  input  logic [ACC_BITS-1:0]   sum,
  input  logic [ACC_BITS-1:0]   carry,
  output logic [ERROR_BITS-1:0] error
);

  // The tree already holds 256 * s + 128 - acc, so the error is bits 16:8.
  logic [ACC_BITS-1:0] total;
  logic                overflow;

  assign total    = sum + carry;
  assign overflow = total[ACC_BITS-1:16] != {(ACC_BITS-16){total[ACC_BITS-1]}};
  assign error    = overflow ? {total[ACC_BITS-1], {8{~total[ACC_BITS-1]}}} : total[16:8];

endmodule
