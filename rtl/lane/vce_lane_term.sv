// Term multiplier: minus coefficient times symbol product as three tree rows.
module vce_lane_term (
  input  logic [15:0] coeff,
  input  logic [2:0]  product,   // sign, magnitude
  output logic [20:0] row_a,
  output logic [17:0] row_b,
  output logic [15:0] row_c
);

  logic [20:0] value_a;
  logic [17:0] value_b;
  logic [15:0] value_c;

  vce_lane_recode #(
    .WIDTH (16)
  ) u_recode (
    .operand   (coeff),
    .negate    (~product[2]),
    .magnitude (product[1:0]),
    .row_a     (value_a),
    .row_b     (value_b),
    .row_c     (value_c)
  );

  // Sign bits are inverted so that the rows need no sign extension. The
  // summing tree adds the matching constant, minus the weight of each sign bit.
  assign row_a = value_a ^ {1'b1, 20'd0};
  assign row_b = value_b ^ {1'b1, 17'd0};
  assign row_c = value_c ^ {1'b1, 15'd0};

endmodule
