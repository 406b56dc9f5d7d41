// Recoding of an operand times a symbol product into three shifted rows.
module vce_lane_recode #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] operand,
  input  logic             negate,      // rows sum to minus the product
  input  logic [1:0]       magnitude,   // 1, 3, 9 or 27
  output logic [WIDTH+4:0] row_a,
  output logic [WIDTH+1:0] row_b,
  output logic [WIDTH-1:0] row_c
);

  // Rows are two's complement values. A negated row is inverted, and its +1
  // goes into a bit position that the other rows of the product leave free.
  logic [WIDTH+4:0] wide;
  logic [WIDTH+1:0] middle;

  assign wide   = {{5{operand[WIDTH-1]}}, operand};
  assign middle = {{2{operand[WIDTH-1]}}, operand};

  always_comb begin
    case (magnitude)
      2'd0: begin
        // 1
        row_a = negate ? ~wide : wide;
        row_b = {{(WIDTH+1){1'b0}}, negate};
        row_c = '0;
      end
      2'd1: begin
        // 3 = 2 + 1
        row_a = negate ? ~(wide << 1) : wide << 1;
        row_b = negate ? ~middle : middle;
        row_c = {{(WIDTH-2){1'b0}}, negate, 1'b0};
      end
      2'd2: begin
        // 9 = 8 + 1
        row_a = negate ? ~(wide << 3) : wide << 3;
        row_b = negate ? ~middle : middle;
        row_c = {{(WIDTH-2){1'b0}}, negate, 1'b0};
      end
      default: begin
        // 27 = 32 - 4 - 1
        row_a = negate ? ~(wide << 5) : (wide << 5) | {{(WIDTH+3){1'b0}}, 2'b10};
        row_b = negate ? (middle << 2) | {{(WIDTH+1){1'b0}}, 1'b1} : ~(middle << 2);
        row_c = negate ? operand : ~operand;
      end
    endcase
  end

endmodule
