// A read and a write of one word at one edge, after reset: the kernel macro model must stop.
`timescale 1ns / 1ps
module macro_collision_tb;

  import vce_bench_pkg::*;

  reg         clock = 1'b0;
  reg         read_enable = 1'b0;
  reg         write_enable = 1'b0;
  reg  [5:0]  address = 6'd9;
  wire [63:0] read_data;

  fakeregfile_64x64 u_macro (
    .rclk(clock), .ren_in(read_enable), .raddr_in(address), .rdata_out(read_data),
    .wclk(clock), .wen_in(write_enable), .waddr_in(address), .wdata_in(64'h1), .wmask_in({64{1'b1}})
  );

  always #0.5 clock = ~clock;

  initial begin
    reset_done = 1'b1;
    @(negedge clock);
    read_enable = 1'b1;
    write_enable = 1'b1;
    @(negedge clock);
    $display("COLLISION NOT SEEN");
    $finish;
  end

endmodule
