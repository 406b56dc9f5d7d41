// Four-state reset testbench: control outputs must be known from reset release on.
`timescale 1ns/1ps
module reset_xcheck_tb #(
  parameter logic [31:0] ID_VALUE = 32'h5643_4501   // ID of the register map's revision
);

  localparam real RESET_NS = 32.0;     // shortest reset in the specification
  localparam int  IDLE_CYCLES = 400;   // dsp_clk cycles before the accesses

  // PORTS
  logic        dsp_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        dsp_rst_n;
  logic        fab_rst_n;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic [3:0]  smp_valid = '0;
  logic [3:0][7:0]  smp_sample = '0;
  logic [3:0][5:0]  smp_phase = '0;
  logic [3:0][31:0] smp_symbols = '0;
  logic [3:0]  tbl_valid;
  logic [3:0]  tbl_ready = 4'hf;
  logic [3:0][63:0] tbl_data;
  logic [3:0]  tbl_last;

  // A single slave: the bus is ready when this slave is.
  assign ahb_hready = ahb_hreadyout;

  vce_top dut (
    .dsp_clk (dsp_clk), .dsp_rst_n (dsp_rst_n), .fab_clk (fab_clk), .fab_rst_n (fab_rst_n),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hburst (ahb_hburst), .ahb_hprot (ahb_hprot), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready), .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp),
    .ahb_hrdata (ahb_hrdata), .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in),
    .scan_out (scan_out),
    .lane0_smp_valid (smp_valid[0]), .lane0_smp_sample (smp_sample[0]), .lane0_smp_phase (smp_phase[0]),
    .lane0_smp_symbols (smp_symbols[0]), .lane0_tbl_valid (tbl_valid[0]), .lane0_tbl_ready (tbl_ready[0]),
    .lane0_tbl_data (tbl_data[0]), .lane0_tbl_last (tbl_last[0]),
    .lane1_smp_valid (smp_valid[1]), .lane1_smp_sample (smp_sample[1]), .lane1_smp_phase (smp_phase[1]),
    .lane1_smp_symbols (smp_symbols[1]), .lane1_tbl_valid (tbl_valid[1]), .lane1_tbl_ready (tbl_ready[1]),
    .lane1_tbl_data (tbl_data[1]), .lane1_tbl_last (tbl_last[1]),
    .lane2_smp_valid (smp_valid[2]), .lane2_smp_sample (smp_sample[2]), .lane2_smp_phase (smp_phase[2]),
    .lane2_smp_symbols (smp_symbols[2]), .lane2_tbl_valid (tbl_valid[2]), .lane2_tbl_ready (tbl_ready[2]),
    .lane2_tbl_data (tbl_data[2]), .lane2_tbl_last (tbl_last[2]),
    .lane3_smp_valid (smp_valid[3]), .lane3_smp_sample (smp_sample[3]), .lane3_smp_phase (smp_phase[3]),
    .lane3_smp_symbols (smp_symbols[3]), .lane3_tbl_valid (tbl_valid[3]), .lane3_tbl_ready (tbl_ready[3]),
    .lane3_tbl_data (tbl_data[3]), .lane3_tbl_last (tbl_last[3])
  );

  // CLOCKS
  always #0.5 dsp_clk = !dsp_clk;
  always #1.0 fab_clk = !fab_clk;

  // CONTROL OUTPUT CHECK
  logic   checking = 1'b0;
  int     unknown = 0;
  int     samples = 0;
  logic [9:0] controls;

  assign controls = {ahb_hreadyout, ahb_hresp, tbl_valid, tbl_last};

  // Sampled at the falling edge of dsp_clk, half a cycle from every register update.
  always @(negedge dsp_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 20) begin
          $display("XCHECK UNKNOWN %0t hreadyout=%b hresp=%b tbl_valid=%b tbl_last=%b",
                   $realtime, ahb_hreadyout, ahb_hresp, tbl_valid, tbl_last);
        end
      end
    end
  end

  // AHB ACCESSES
  int errors = 0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        input logic check, input logic [31:0] expected);
    int waited;
    @(posedge fab_clk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    do @(posedge fab_clk); while (ahb_hready !== 1'b1);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 200);
    if (ahb_hreadyout !== 1'b1) begin
      errors++;
      $display("XCHECK TIMEOUT %0t access to 0x%h", $realtime, address);
    end else if (ahb_hresp !== 1'b0) begin
      errors++;
      $display("XCHECK ERROR %0t access to 0x%h ended with hresp=%b", $realtime, address, ahb_hresp);
    end else if (check && ahb_hrdata !== expected) begin
      errors++;
      $display("XCHECK READ %0t 0x%h read 0x%h, expected 0x%h", $realtime, address, ahb_hrdata, expected);
    end else begin
      $display("XCHECK ACCESS %0t %s 0x%h data 0x%h", $realtime, write ? "write" : "read", address,
               write ? wdata : ahb_hrdata);
    end
  endtask

  // SEQUENCE
  initial begin
    // Everything starts unknown, the resets too, and both resets are then held for exactly the minimum.
    dsp_rst_n = 1'bx;
    fab_rst_n = 1'bx;
    #5.25;
    dsp_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_NS);
    dsp_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;
    $display("XCHECK RELEASE %0t", $realtime);

    repeat (IDLE_CYCLES) @(posedge dsp_clk);
    access(1'b0, 16'h0000, 32'h0, 1'b1, ID_VALUE);
    access(1'b1, 16'h0010, 32'h0000_0010, 1'b0, 32'h0);
    access(1'b0, 16'h0010, 32'h0, 1'b1, 32'h0000_0010);
    access(1'b0, 16'h0008, 32'h0, 1'b0, 32'h0);
    access(1'b0, 16'h0044, 32'h0, 1'b0, 32'h0);
    access(1'b0, 16'h0100, 32'h0, 1'b1, 32'h0);
    access(1'b1, 16'h0010, 32'h0, 1'b0, 32'h0);
    repeat (200) @(posedge dsp_clk);

    $display("XCHECK SUMMARY samples %0d unknown %0d access_errors %0d", samples, unknown, errors);
    if (unknown == 0 && errors == 0 && samples > IDLE_CYCLES) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK TIMEOUT %0t watchdog", $realtime);
    $display("RESET XCHECK FAIL");
    $finish;
  end

endmodule
