// Behavioural models of the kit cells instantiated in the RTL.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */
module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Latch transparent while CLK is low, closed while it is high.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
