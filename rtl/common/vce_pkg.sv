// Shared sizes and the term map of the Volterra kernel.
package vce_pkg;

  localparam int NUM_COEFFS = 32;                 // 24 to 40 in steps of 4
  localparam int NUM_SLICES = NUM_COEFFS / 4;     // one kernel macro a slice
  localparam int MAX_COEFFS = 40;
  localparam int NUM_LANES  = 4;
  localparam int NUM_PHASES = 64;

  localparam int COEFF_BITS  = 16;
  localparam int SAMPLE_BITS = 8;
  localparam int ERROR_BITS  = 9;
  localparam int ESTEP_BITS  = 13;
  localparam int ACC_BITS    = 28;
  localparam int LEVEL_BITS  = 8;

  // TERM MAP
  // Taps of each coefficient; taps beyond the term order are zero and unused
  localparam logic [3:0] TERM_TAP0 [MAX_COEFFS] = '{
    4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7,
    4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15,
    4'd4, 4'd3, 4'd4, 4'd3, 4'd5, 4'd3, 4'd4, 4'd3,
    4'd3, 4'd4, 4'd3, 4'd4, 4'd3, 4'd5, 4'd3, 4'd3,
    4'd2, 4'd4, 4'd2, 4'd5, 4'd2, 4'd6, 4'd2, 4'd4
  };

  localparam logic [3:0] TERM_TAP1 [MAX_COEFFS] = '{
    4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd4, 4'd4, 4'd5, 4'd3, 4'd5, 4'd5, 4'd4, 4'd4,
    4'd4, 4'd4, 4'd3, 4'd5, 4'd3, 4'd5, 4'd3, 4'd5,
    4'd4, 4'd6, 4'd3, 4'd6, 4'd2, 4'd6, 4'd4, 4'd4
  };

  localparam logic [3:0] TERM_TAP2 [MAX_COEFFS] = '{
    4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd4, 4'd5,
    4'd4, 4'd5, 4'd4, 4'd5, 4'd3, 4'd5, 4'd5, 4'd5,
    4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd4, 4'd6
  };

  // 1 linear, 2 pair, 3 triple
  localparam int TERM_ORDER [MAX_COEFFS] = '{
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3,
    2, 2, 2, 2, 2, 2, 3, 3
  };

endpackage
