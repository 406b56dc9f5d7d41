// Update lane: coefficient plus step-scaled error times product, saturated.
module vce_lane_update (
  input  logic [15:0] coeff,
  input  logic [12:0] e_step,
  input  logic [2:0]  product,   // sign, magnitude
  output logic [15:0] result,
  output logic        saturated
);

  logic [17:0] row_a;
  logic [14:0] row_b;
  logic [12:0] row_c;

  vce_lane_recode #(
    .WIDTH (13)
  ) u_recode (
    .operand   (e_step),
    .negate    (product[2]),
    .magnitude (product[1:0]),
    .row_a     (row_a),
    .row_b     (row_b),
    .row_c     (row_c)
  );

  // SHIFT-ADD
  logic [3:0][18:0] rows;
  logic [18:0]      sum;
  logic [18:0]      carry;
  logic [18:0]      total;

  assign rows[0] = {{3{coeff[15]}}, coeff};
  assign rows[1] = {row_a[17], row_a};
  assign rows[2] = {{4{row_b[14]}}, row_b};
  assign rows[3] = {{6{row_c[12]}}, row_c};

  vce_lane_reducer #(
    .ROWS  (4),
    .WIDTH (19)
  ) u_reducer (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign total = sum + carry;

  // SATURATION
  assign saturated = total[18:15] != {4{total[18]}};
  assign result    = saturated ? {total[18], {15{~total[18]}}} : total[15:0];

endmodule
