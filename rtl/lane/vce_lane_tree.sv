// Summing tree: slice pairs and the scaled sample reduced to one pair.
module vce_lane_tree
  import vce_pkg::*;
(
  input  logic [NUM_SLICES-1:0][23:0] slice_sum,
  input  logic [NUM_SLICES-1:0][23:0] slice_carry,
  input  logic [7:0]                  sample,
  output logic [ACC_BITS-1:0]         sum,
  output logic [ACC_BITS-1:0]         carry
);

  localparam int ROWS = 2 * NUM_SLICES + 2;

  // The term rows carry inverted sign bits of weight 2^20, 2^17 and 2^15 and
  // the sample row one of weight 2^15. Their sum is removed here.
  localparam int SIGN_WEIGHTS = NUM_COEFFS * (2**20 + 2**17 + 2**15) + 2**15;
  localparam logic [ACC_BITS-1:0] SIGN_BIAS = ACC_BITS'(-SIGN_WEIGHTS);

  logic [ROWS-1:0][ACC_BITS-1:0] rows;

  for (genvar m = 0; m < NUM_SLICES; m++) begin : g_slice
    assign rows[2*m]   = {{(ACC_BITS-24){1'b0}}, slice_sum[m]};
    assign rows[2*m+1] = {{(ACC_BITS-24){1'b0}}, slice_carry[m]};
  end

  // 256 * sample + 128, the rounding half of the error
  assign rows[ROWS-2] = {{(ACC_BITS-16){1'b0}}, ~sample[7], sample[6:0], 8'h80};
  assign rows[ROWS-1] = SIGN_BIAS;

  vce_lane_reducer #(
    .ROWS  (ROWS),
    .WIDTH (ACC_BITS)
  ) u_reducer (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
