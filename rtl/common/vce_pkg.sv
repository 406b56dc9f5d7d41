// Shared sizes and the term map of the Volterra kernel.
package vce_pkg;

  localparam int NUM_COEFFS = 24;                 // 24 to 40 in steps of 4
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
  // The map is held in functions because Icarus takes no array parameters.

  // Tap n (0 to 2) of coefficient k; taps beyond the term order are zero
  function automatic int term_tap(int k, int n);
    logic [11:0] taps;   // tap 2, tap 1, tap 0
    case (k)
      16:      taps = 12'h044;
      17:      taps = 12'h043;
      18:      taps = 12'h054;
      19:      taps = 12'h033;
      20:      taps = 12'h055;
      21:      taps = 12'h053;
      22:      taps = 12'h444;
      23:      taps = 12'h543;
      24:      taps = 12'h443;
      25:      taps = 12'h544;
      26:      taps = 12'h433;
      27:      taps = 12'h554;
      28:      taps = 12'h333;
      29:      taps = 12'h555;
      30:      taps = 12'h533;
      31:      taps = 12'h553;
      32:      taps = 12'h042;
      33:      taps = 12'h064;
      34:      taps = 12'h032;
      35:      taps = 12'h065;
      36:      taps = 12'h022;
      37:      taps = 12'h066;
      38:      taps = 12'h442;
      39:      taps = 12'h644;
      default: taps = 12'(k);   // linear terms 0 to 15
    endcase
    return int'(taps[4*n +: 4]);
  endfunction

  // 1 linear, 2 pair, 3 triple
  function automatic int term_order(int k);
    if (k < 16) begin
      return 1;
    end else if (k < 22 || (k >= 32 && k < 38)) begin
      return 2;
    end else begin
      return 3;
    end
  endfunction

endpackage
