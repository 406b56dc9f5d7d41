// Carry-save reduction of a set of rows to one sum and carry pair.
module vce_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Each level turns every group of three rows into two.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] stage [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign stage[0][row] = rows[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = stage[level][3*group];
      assign b        = stage[level][3*group+1];
      assign c        = stage[level][3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign stage[level+1][2*group]   = a ^ b ^ c;
      assign stage[level+1][2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign stage[level+1][row-GROUPS] = stage[level][row];
    end
  end

  // UNUSED ROWS
  // Rows past the count of each level are tied off so every element is driven.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_tie
    for (genvar row = rows_after(level); row < ROWS; row++) begin : g_row
      assign stage[level][row] = '0;
    end
  end

  assign sum = stage[LEVELS][0];

  if (ROWS > 1) begin : g_carry
    assign carry = stage[LEVELS][1];
  end else begin : g_single
    assign carry = '0;
  end

endmodule
