// Wraps vce_top_tb for the RTL runs that must see or set state inside vce_top.
`timescale 1ns / 1ps

module vce_top_probe;

  vce_top_tb bench ();

  // kernel I/O states, as in rtl/top/vce_kernel_io.sv
  localparam logic [1:0] ST_EXPORT = 2'd2;

  initial vce_probe_pkg::present = 1'b1;

  // The lane signals are sampled at the falling edge, so an event seen there
  // takes effect at the next rising edge, which is the edge recorded.
  function automatic longint next_edge();
    return longint'($realtime / bench.period_ns) + 1;
  endfunction

  task automatic watch(input int lane, input bit issue, input bit for_read, input logic [5:0] phase,
                       input bit exporting, input bit timeout, input bit capture, input bit writeback,
                       input logic [5:0] write_phase);
    if (issue) begin
      vce_probe_pkg::request_edge[lane] = next_edge();
      vce_probe_pkg::request_read[lane] = for_read;
      vce_probe_pkg::request_phase[lane] = phase;
    end
    vce_probe_pkg::exporting[lane] = exporting || issue;
    if (timeout) vce_probe_pkg::withdraw_edge[lane] = next_edge();
    if (capture) vce_probe_pkg::capture_edge[lane] = next_edge();
    if (writeback) vce_probe_pkg::writeback_edge[lane][write_phase] = next_edge();
  endtask

  // LANE WATCH
  `define VCE_WATCH(N) \
    watch(N, bench.dut.u_kernel_io``N.export_issue, bench.dut.u_export_collector.for_read, \
          bench.dut.u_export_collector.export_phase, bench.dut.u_kernel_io``N.state == ST_EXPORT, \
          bench.dut.u_kernel_io``N.state == ST_EXPORT && bench.dut.u_kernel_io``N.timer == 8'd255 && \
          !bench.dut.u_kernel_io``N.kxp_valid, \
          bench.dut.u_lane``N.capture_write && bench.dut.u_export_collector.for_read && \
          bench.dut.u_export_collector.lane == 2'd``N, bench.dut.u_lane``N.stage_write[7], \
          bench.dut.u_lane``N.write_address_q)

  always @(negedge bench.dsp_clk) begin
    `VCE_WATCH(0);
    `VCE_WATCH(1);
    `VCE_WATCH(2);
    `VCE_WATCH(3);
  end

  `undef VCE_WATCH

  // DRAIN LENGTH
  // Lane ports only, so the watch also holds on a lane netlist. The lane
  // registers ctl_adapt, so it enters DRAIN two edges after ctl_adapt falls at
  // its port at the earliest, and kld_ready stays low for ten falling edges
  // from the first with ctl_adapt low. The rise may come later, so this is a
  // lower bound, and a DRAIN of seven cycles already breaks it. Leaving IDLE
  // has no fixed cycle either, so a lane counts as adapting only after 16
  // cycles of ctl_adapt high with no beat taken.
  localparam int DRAIN_LOW = 10;
  localparam int ADAPT_SETTLED = 16;

  int adapt_cycles [4] = '{default: 0};  // ctl_adapt high with no beat taken
  int low_left [4] = '{default: 0};      // falling edges at which kld_ready must still be low
  int drains [4] = '{default: 0};

  task automatic watch_drain(input int lane, input logic reset_n, input logic adapt, input logic valid,
                             input logic ready);
    if (!bench.judge || reset_n !== 1'b1) begin
      adapt_cycles[lane] = 0;
      low_left[lane] = 0;
      return;
    end
    if (low_left[lane] == 0 && adapt === 1'b0 && adapt_cycles[lane] >= ADAPT_SETTLED) begin
      low_left[lane] = DRAIN_LOW;
      drains[lane]++;
    end
    if (low_left[lane] > 0) begin
      if (ready !== 1'b0) begin
        bench.fail($sformatf("lane %0d kld_ready high %0d cycles after ctl_adapt fell, before DRAIN ran eight cycles",
                             lane, DRAIN_LOW - low_left[lane]));
        low_left[lane] = 0;
      end else begin
        low_left[lane]--;
      end
      adapt_cycles[lane] = 0;
    end else if (adapt === 1'b1 && !(valid === 1'b1 && ready === 1'b1)) begin
      adapt_cycles[lane]++;
    end else begin
      adapt_cycles[lane] = 0;
    end
  endtask

  `define VCE_DRAIN(N) \
    watch_drain(N, bench.dut.u_lane``N.dsp_rst_n, bench.dut.u_lane``N.ctl_adapt, \
                bench.dut.u_lane``N.kld_valid, bench.dut.u_lane``N.kld_ready)

  always @(negedge bench.dsp_clk) begin
    `VCE_DRAIN(0);
    `VCE_DRAIN(1);
    `VCE_DRAIN(2);
    `VCE_DRAIN(3);
  end

  `undef VCE_DRAIN

  initial begin
    wait (!bench.running);
    $display("drain watch: %0d, %0d, %0d and %0d DRAINs on lanes 0 to 3", drains[0], drains[1], drains[2],
             drains[3]);
  end

  // COUNTER DEPOSIT
  // Written between two rising edges, so the next count starts from the value.
  always @(negedge bench.dsp_clk) begin
    if (vce_probe_pkg::deposit_pending) begin
      bench.dut.u_status.counter[vce_probe_pkg::deposit_lane][vce_probe_pkg::deposit_counter] =
        vce_probe_pkg::deposit_value;
      vce_probe_pkg::deposit_pending = 1'b0;
    end
  end

endmodule
