// Wallace reduction of rows to a sum and carry pair with 3:2 counters.
module vce_lane_reducer #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level turns every group of three rows into two and recurses.
  localparam int GROUPS = ROWS / 3;
  localparam int NEXT   = ROWS - GROUPS;

  if (ROWS <= 2) begin : g_done
    assign sum   = rows[0];
    assign carry = ROWS == 2 ? rows[ROWS-1] : '0;
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    for (genvar g = 0; g < GROUPS; g++) begin : g_counter
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = rows[3*g];
      assign b        = rows[3*g+1];
      assign c        = rows[3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign next_rows[2*g]   = a ^ b ^ c;
      assign next_rows[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      assign next_rows[r - GROUPS] = rows[r];
    end

    vce_lane_reducer #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
