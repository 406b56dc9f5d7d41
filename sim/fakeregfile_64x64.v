// Simulation model of the fakeregfile_64x64 kernel macro.
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  // Both clocks come from one source, so the write port seen at a read edge
  // is the write of that same edge.
  always @(posedge rclk) begin
    // Before the first reset the ports carry power-up state, so the check
    // starts once the bench has applied both resets.
    if (ren_in) begin
      if (vce_bench_pkg::reset_done && wen_in && raddr_in == waddr_in) begin
        $fatal(1, "fakeregfile_64x64: read and write of word %0d at one edge", raddr_in);
      end
      rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
