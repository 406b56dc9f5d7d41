// Symbol products of every coefficient, as sign and power of three.
module vce_lane_products
  import vce_pkg::*;
(
  input  logic [31:0]                 symbols,
  output logic [NUM_COEFFS-1:0][2:0]  products
);

  // A level is negative for codes 0 and 1 and has magnitude 3 for codes 0
  // and 3, so the sign is a parity and the magnitude a count.
  for (genvar k = 0; k < NUM_COEFFS; k++) begin : g_coeff
    localparam int ORDER = term_order(k);
    localparam int TAP0  = term_tap(k, 0);
    localparam int TAP1  = term_tap(k, 1);
    localparam int TAP2  = term_tap(k, 2);

    logic [1:0] code0;
    logic [1:0] code1;
    logic [1:0] code2;
    logic [2:0] outer;
    logic [2:0] low;

    assign code0 = symbols[2*TAP0 +: 2];
    assign code1 = ORDER >= 2 ? symbols[2*TAP1 +: 2] : 2'b10;
    assign code2 = ORDER >= 3 ? symbols[2*TAP2 +: 2] : 2'b10;

    assign low   = ~{code2[1], code1[1], code0[1]};
    assign outer = {code2[1] ~^ code2[0], code1[1] ~^ code1[0], code0[1] ~^ code0[0]};

    assign products[k][2]   = ^low;
    assign products[k][1:0] = {outer[0] & outer[1] | outer[0] & outer[2] | outer[1] & outer[2],
                               ^outer};
  end

endmodule
