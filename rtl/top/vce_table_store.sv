// One lane's table macro and its arbiter.
module vce_table_store (
  input  logic         dsp_clk,

  // Builder write, always granted
  input  logic         write_en,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  // Stream read, waits for a builder write
  input  logic         read_req,
  input  logic [7:0]   read_addr,
  output logic         read_grant,
  output logic [127:0] read_data
);

  logic       ram_ce;
  logic [7:0] ram_addr;

  assign read_grant = read_req && !write_en;
  assign ram_ce     = write_en || read_req;
  assign ram_addr   = write_en ? write_addr : read_addr;

  vce_table_ram u_ram (
    .clk   (dsp_clk),
    .ce    (ram_ce),
    .we    (write_en),
    .addr  (ram_addr),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
