// Behavioural model of the scan-free reset synchronizer cell.
/* verilator lint_off DECLFILENAME */
module DFFASRHQNx1_ASAP7_75t_L (
  output reg QN,
  input      CLK,
  input      D,
  input      RESETN,
  input      SETN
);

  // SETN low clears the inverted state and wins when both are low.
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
