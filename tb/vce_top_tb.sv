// Self-checking testbench of vce_top, driven by the case scripts of model/gen_cases.py.
`timescale 1ns / 1ps

// State shared with tb/vce_top_probe.sv, which only the RTL probe runs build.
// Without it present stays low and the probe operations fail.
package vce_probe_pkg;
  bit          present = 1'b0;
  longint      request_edge [4] = '{default: -1};   // export issued to the lane
  bit          request_read [4];                    // for a readback, else for the builder
  logic [5:0]  request_phase [4];
  bit          exporting [4];                       // kernel I/O waits for the first beat
  longint      withdraw_edge [4] = '{default: -1};
  longint      capture_edge [4] = '{default: -1};  // write-back capture for a readback
  longint      writeback_edge [4][64] = '{default: '{default: -1}};
  bit          deposit_pending = 1'b0;
  int          deposit_lane;
  int          deposit_counter;
  logic [31:0] deposit_value;
endpackage

module vce_top_tb;
  import vce_pkg::*;

  // OPCODES
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_LOAD         = 8'h01;
  localparam logic [7:0] OP_LOAD_BLOCK   = 8'h02;
  localparam logic [7:0] OP_CTL          = 8'h03;
  localparam logic [7:0] OP_SETTLE       = 8'h04;
  localparam logic [7:0] OP_WAIT         = 8'h05;
  localparam logic [7:0] OP_COMPLETE     = 8'h06;
  localparam logic [7:0] OP_SOURCE       = 8'h07;
  localparam logic [7:0] OP_RUN          = 8'h08;
  localparam logic [7:0] OP_BACKGROUND   = 8'h09;
  localparam logic [7:0] OP_READBACK     = 8'h0A;
  localparam logic [7:0] OP_STREAM       = 8'h0B;
  localparam logic [7:0] OP_STREAM_WAIT  = 8'h0C;
  localparam logic [7:0] OP_READY        = 8'h0D;
  localparam logic [7:0] OP_READ         = 8'h0E;
  localparam logic [7:0] OP_WRITE        = 8'h0F;
  localparam logic [7:0] OP_XFER         = 8'h10;
  localparam logic [7:0] OP_FIGURE       = 8'h11;
  localparam logic [7:0] OP_RESET        = 8'h12;
  localparam logic [7:0] OP_BEATS        = 8'h13;
  localparam logic [7:0] OP_SWEEP        = 8'h14;
  localparam logic [7:0] OP_STREAM_COUNT = 8'h15;
  localparam logic [7:0] OP_MARK         = 8'h16;
  localparam logic [7:0] OP_CHECK_SHADOW = 8'h17;
  localparam logic [7:0] OP_RUN_WAIT     = 8'h18;
  localparam logic [7:0] OP_RELEASE      = 8'h19;
  localparam logic [7:0] OP_COLLIDE      = 8'h1A;
  localparam logic [7:0] OP_DEPOSIT      = 8'h1B;
  localparam logic [7:0] OP_HEADER       = 8'hF0;

  // REGISTER MAP
  localparam logic [15:0] A_ID          = 16'h000;
  localparam logic [15:0] A_CONFIG      = 16'h004;
  localparam logic [15:0] A_STATUS      = 16'h008;
  localparam logic [15:0] A_LANE_CTL    = 16'h010;
  localparam logic [15:0] A_KLD_DATA_LO = 16'h020;
  localparam logic [15:0] A_KLD_DATA_HI = 16'h024;
  localparam logic [15:0] A_KLD_CMD     = 16'h028;
  localparam logic [15:0] A_XP_CMD      = 16'h030;
  localparam logic [15:0] A_XP_STATUS   = 16'h034;
  localparam logic [15:0] A_XP_DATA_LO  = 16'h038;
  localparam logic [15:0] A_XP_DATA_HI  = 16'h03C;
  localparam logic [15:0] A_TBL_CTL     = 16'h040;
  localparam logic [15:0] A_TBL_STATUS  = 16'h044;
  localparam logic [15:0] A_UPD_COUNT   = 16'h100;

  localparam logic [1:0] T_IDLE = 2'd0, T_BUSY = 2'd1, T_NONSEQ = 2'd2;
  localparam int R_OKAY = 0, R_ERROR = 1, R_ABORT = 2;
  localparam int MAX_ERRORS = 40;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  real dsp_half, fab_half, dsp_quarter, fab_quarter;
  logic dsp_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // AHB
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = T_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // Another slave on the bus can stretch its data phase, which holds hready
  // low while this slave already sees its address phase.
  bit other_busy = 1'b0;
  assign ahb_hready = other_busy ? 1'b0 : ahb_hreadyout;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  // LANE PORTS
  logic [3:0]  smp_valid = '0;
  logic [7:0]  smp_sample [4];
  logic [5:0]  smp_phase [4];
  logic [31:0] smp_symbols [4];
  logic [3:0]  tbl_ready = '0;
  wire  [3:0]  tbl_valid;
  wire  [3:0]  tbl_last;
  wire  [63:0] tbl_data [4];

  vce_top dut (
    .dsp_clk           (dsp_clk),
    .dsp_rst_n         (dsp_rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lane0_smp_valid   (smp_valid[0]),
    .lane0_smp_sample  (smp_sample[0]),
    .lane0_smp_phase   (smp_phase[0]),
    .lane0_smp_symbols (smp_symbols[0]),
    .lane0_tbl_valid   (tbl_valid[0]),
    .lane0_tbl_ready   (tbl_ready[0]),
    .lane0_tbl_data    (tbl_data[0]),
    .lane0_tbl_last    (tbl_last[0]),
    .lane1_smp_valid   (smp_valid[1]),
    .lane1_smp_sample  (smp_sample[1]),
    .lane1_smp_phase   (smp_phase[1]),
    .lane1_smp_symbols (smp_symbols[1]),
    .lane1_tbl_valid   (tbl_valid[1]),
    .lane1_tbl_ready   (tbl_ready[1]),
    .lane1_tbl_data    (tbl_data[1]),
    .lane1_tbl_last    (tbl_last[1]),
    .lane2_smp_valid   (smp_valid[2]),
    .lane2_smp_sample  (smp_sample[2]),
    .lane2_smp_phase   (smp_phase[2]),
    .lane2_smp_symbols (smp_symbols[2]),
    .lane2_tbl_valid   (tbl_valid[2]),
    .lane2_tbl_ready   (tbl_ready[2]),
    .lane2_tbl_data    (tbl_data[2]),
    .lane2_tbl_last    (tbl_last[2]),
    .lane3_smp_valid   (smp_valid[3]),
    .lane3_smp_sample  (smp_sample[3]),
    .lane3_smp_phase   (smp_phase[3]),
    .lane3_smp_symbols (smp_symbols[3]),
    .lane3_tbl_valid   (tbl_valid[3]),
    .lane3_tbl_ready   (tbl_ready[3]),
    .lane3_tbl_data    (tbl_data[3]),
    .lane3_tbl_last    (tbl_last[3])
  );

  // CASE DATA
  string test_name;
  string case_dir;
  logic [127:0] script [0:8191];
  logic [47:0]  samples [0:8191];
  logic [63:0]  tables [0:16383];

  // BENCH STATE
  int errors = 0;
  event never;
  bit running = 1'b1;                // the clocks stop at the end, so the verdict is the last line
  bit judge = 1'b0;                  // outputs are judged only after reset has acted
  bit drive_lanes = 1'b1;
  bit dsp_reset_window = 1'b1;       // from dsp_rst_n assertion until it has acted and left
  longint dsp_fall_edge = -1000;     // fab edge count at the last dsp_rst_n fall
  int unsigned seed = 1;
  int unsigned rand_state = 32'h1234_5678;

  // sample sources
  int          src_kind [4];         // 0 none, 1 file, 2 generator
  int unsigned src_ptr [4];
  int unsigned src_start [4];
  int unsigned src_loop [4];         // file entries before the pointer wraps, 0 for none
  int unsigned src_state [4];
  int          src_base [4];
  int          src_modulus [4];
  int          src_mask [4];
  bit          src_random [4];
  int unsigned src_index [4];
  int unsigned run_left [4];
  bit          background [4];
  longint      offered [4];
  longint      inject_edge [4];      // rising edge that registers the injected sample
  logic [47:0] inject_entry [4];

  // table ready patterns
  int          ready_mode [4];
  int          ready_density [4];
  int unsigned ready_state [4];
  int          ready_limit [4];

  // stream monitor
  int          stream_credit [4];    // requests not yet started
  int          stream_table [4];     // expected table per pending stream, -1 structure only
  int          stream_table_next [4];
  bit          stream_active [4];
  int          stream_beat [4];
  int          streams_done [4];
  int          streams_cut [4];
  bit          hold_pending [4];
  logic [63:0] hold_data [4];
  logic        hold_last [4];

  // staging register shadow
  logic [31:0] kld_lo_cache = '0;
  logic [31:0] kld_hi_cache = '0;
  bit          kld_cache_valid = 1'b1;

  real bus_free_time = -1.0;

  // figure
  longint figure_upd_base;
  longint figure_offered_base;
  bit     figure_window;

  // counter reads in range mode
  logic [31:0] last_read [int];
  // counter reads that must rise by the same amount each time
  logic [31:0] step_base [int];
  logic [31:0] step_size [int];

  function automatic int unsigned xorshift(input int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned bench_random();
    rand_state = xorshift(rand_state);
    return rand_state;
  endfunction

  function automatic string hex64(input logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("CHECK FAIL at %0.1f ns, dsp_clk cycle %0d: %s", $realtime, dsp_edges(), message);
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("CHECK FAIL at %0.1f ns, dsp_clk cycle %0d: %s", $realtime, dsp_edges(), message);
    $display("BENCH FAIL (%0d errors)", errors);
    running = 1'b0;
    @(never);
  endtask

  task automatic dsp_tick();
    @(posedge dsp_clk);
    #(dsp_quarter);
  endtask

  task automatic fab_tick();
    @(posedge fab_clk);
    #(fab_quarter);
  endtask

  // called at a rising edge plus a quarter period, which it keeps
  task automatic dsp_wait(input longint cycles);
    if (cycles > 0) #(real'(cycles) * period_ns);
  endtask

  // edge counts from the time, cheaper than counting processes
  function automatic longint dsp_edges();
    return longint'($realtime / period_ns);
  endfunction

  function automatic longint fab_edges();
    return longint'(($realtime + period_ns) / (2.0 * period_ns));
  endfunction

  // SAMPLE SOURCES
  task automatic next_sample(input int n, output logic [7:0] sample, output logic [5:0] phase,
                             output logic [31:0] symbols);
    int unsigned first, second;
    if (src_kind[n] == 1) begin
      {phase, sample, symbols} = samples[src_ptr[n]][45:0];
      src_ptr[n]++;
      if (src_loop[n] != 0 && src_ptr[n] == src_start[n] + src_loop[n]) src_ptr[n] = src_start[n];
    end else begin
      first = xorshift(src_state[n]);
      second = xorshift(first);
      src_state[n] = second;
      symbols = first;
      sample = second[7:0];
      if (src_random[n])
        phase = 6'(src_base[n] + (int'(second[13:8]) & src_mask[n]));
      else
        phase = 6'(src_base[n] + int'(src_index[n] % src_modulus[n]));
      src_index[n]++;
    end
  endtask

  // LANE DRIVERS AND STREAM MONITORS
  // One process at the falling edge: it drives the lane inputs for the next
  // rising edge, then judges the beats that this edge moves.
  task automatic monitor_stream(input int n);
    int table_index;
    if (!judge || dsp_reset_window) begin
      hold_pending[n] = 1'b0;
      return;
    end
    if (hold_pending[n]) begin
      if (!tbl_valid[n])
        fail($sformatf("lane %0d tbl_valid fell before the beat was taken", n));
      else if (tbl_data[n] !== hold_data[n] || tbl_last[n] !== hold_last[n])
        fail($sformatf("lane %0d beat changed while waiting for tbl_ready", n));
    end
    if (tbl_valid[n] && tbl_ready[n]) begin
      if (!stream_active[n]) begin
        if (stream_credit[n] == 0) begin
          fail($sformatf("lane %0d stream beat with no stream requested", n));
        end else begin
          stream_credit[n]--;
          stream_active[n] = 1'b1;
          stream_beat[n] = 0;
        end
      end
      if (stream_active[n]) begin
        table_index = stream_table[n];
        if ($isunknown(tbl_data[n]) || $isunknown(tbl_last[n]))
          fail($sformatf("lane %0d beat %0d is unknown", n, stream_beat[n]));
        if (tbl_last[n] !== (stream_beat[n] == 511))
          fail($sformatf("lane %0d tbl_last %0b on beat %0d", n, tbl_last[n], stream_beat[n]));
        if (table_index >= 0 && tbl_data[n] !== tables[table_index * 512 + stream_beat[n]])
          fail($sformatf("lane %0d table %0d beat %0d: got %s expected %s", n, table_index,
                         stream_beat[n], hex64(tbl_data[n]),
                         hex64(tables[table_index * 512 + stream_beat[n]])));
        stream_beat[n]++;
        if (stream_beat[n] == 512) begin
          stream_active[n] = 1'b0;
          streams_done[n]++;
          stream_table[n] = stream_table_next[n];
        end
      end
    end
    hold_pending[n] = tbl_valid[n] && !tbl_ready[n];
    hold_data[n] = tbl_data[n];
    hold_last[n] = tbl_last[n];
  endtask

  task automatic drive_lane(input int n);
    logic [7:0]  sample;
    logic [5:0]  phase;
    logic [31:0] symbols;
    if (inject_edge[n] == dsp_edges() + 1) begin
      // placed by the probe runs; the source resumes in the next cycle
      {smp_phase[n], smp_sample[n], smp_symbols[n]} = inject_entry[n][45:0];
      smp_valid[n] = 1'b1;
      inject_edge[n] = -1;
    end else if (src_kind[n] == 1 && run_left[n] != 0 && samples[src_ptr[n]][46]) begin
      // a gap entry of the sample file
      src_ptr[n]++;
      run_left[n]--;
      smp_valid[n] = 1'b0;
    end else if ((run_left[n] != 0 || background[n]) && src_kind[n] != 0) begin
      next_sample(n, sample, phase, symbols);
      smp_sample[n] = sample;
      smp_phase[n] = phase;
      smp_symbols[n] = symbols;
      smp_valid[n] = 1'b1;
      if (run_left[n] != 0) begin
        run_left[n]--;
        offered[n]++;
      end
    end else begin
      smp_valid[n] = 1'b0;
    end
    case (ready_mode[n])
      0: tbl_ready[n] = 1'b0;
      1: tbl_ready[n] = 1'b1;
      // stall once the stream has taken ready_limit beats
      3: tbl_ready[n] = !(stream_active[n] && stream_beat[n] >= ready_limit[n]);
      // repeating eight-cycle pattern
      4: begin
        tbl_ready[n] = ready_density[n][ready_state[n] % 8];
        ready_state[n]++;
      end
      default: begin
        ready_state[n] = xorshift(ready_state[n]);
        tbl_ready[n] = (ready_state[n][7:0] < 8'(ready_density[n]));
      end
    endcase
  endtask

  always @(negedge dsp_clk) begin
    if (drive_lanes)
      for (int n = 0; n < 4; n++) drive_lane(n);
    for (int n = 0; n < 4; n++) monitor_stream(n);
  end

  // AHB MASTER
  function automatic bit dsp_side(input logic [15:0] addr);
    return addr >= A_KLD_CMD;
  endfunction

  // One transfer. Inputs change and outputs are read a quarter of the fabric
  // period after its rising edge, when the registered outputs have settled.
  task automatic ahb_xfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size, input logic [1:0] trans,
                          output logic [31:0] rdata, output int resp, output int waits,
                          input bit deselect = 1'b0, input int other_waits = 0,
                          input logic [31:0] other_wdata = '0);
    bit   last_resp;
    bit   saw_dsp_reset;
    int   limit;
    longint fall_edge;
    resp = R_ABORT;
    rdata = 'x;
    waits = 0;
    limit = 20000;
    if ($realtime != bus_free_time) fab_tick();
    if (!fab_rst_n) return;
    if (judge && ahb_hreadyout !== 1'b1)
      fail($sformatf("hreadyout low between transfers (addr %03h)", addr));
    if (other_waits > 0) begin
      // a write to another slave goes first, and its write data is on the
      // bus while this transfer waits in its address phase
      ahb_hsel = 1'b0;
      ahb_haddr = 16'hA5A4;
      ahb_htrans = T_NONSEQ;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      fab_tick();
      if (!fab_rst_n) return;
      other_busy = 1'b1;
      ahb_hwdata = other_wdata;
      ahb_hsel = !deselect;
      ahb_haddr = addr;
      ahb_htrans = trans;
      ahb_hwrite = write;
      ahb_hsize = size;
      repeat (other_waits) begin
        fab_tick();
        if (judge && ahb_hreadyout !== 1'b1)
          fail($sformatf("hreadyout low while another slave holds the bus (addr %03h)", addr));
      end
      other_busy = 1'b0;
    end
    ahb_hsel = !deselect;
    ahb_haddr = addr;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    saw_dsp_reset = !dsp_rst_n;
    fall_edge = dsp_fall_edge;
    fab_tick();
    ahb_hsel = 1'b0;
    ahb_htrans = T_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    last_resp = 1'b0;
    forever begin
      if (!fab_rst_n) begin
        resp = R_ABORT;
        break;
      end
      if (!dsp_rst_n) begin
        if (!saw_dsp_reset) fall_edge = dsp_fall_edge;
        saw_dsp_reset = 1'b1;
      end
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        resp = ahb_hresp ? R_ERROR : R_OKAY;
        if (ahb_hresp && !(last_resp && waits > 0))
          fail($sformatf("ERROR response to %03h without its first cycle", addr));
        if (ahb_hresp === 1'bx || (!write && !ahb_hresp && $isunknown(ahb_hrdata)))
          fail($sformatf("unknown response or read data from %03h", addr));
        break;
      end
      last_resp = ahb_hresp;
      waits++;
      if (waits > limit) fatal($sformatf("AHB transfer to %03h never ended", addr));
      fab_tick();
    end
    // An access that waited while the DSP reset was asserted must end with
    // ERROR. Three fabric edges are allowed for the reset to reach the fabric.
    if (resp == R_OKAY && dsp_side(addr) && trans[1] && size == 3'd2 && addr[1:0] == 2'b00 &&
        saw_dsp_reset && fab_edges() - fall_edge > 3)
      fail($sformatf("DSP-side access to %03h during DSP reset ended OKAY", addr));
    // write data is held through the edge that ends the data phase
    if (resp != R_ABORT) fab_tick();
    ahb_hwdata = '0;
    bus_free_time = $realtime;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    int resp, waits;
    ahb_xfer(addr, 1'b1, data, 3'd2, T_NONSEQ, rdata, resp, waits);
    if (resp != (expect_error ? R_ERROR : R_OKAY))
      fail($sformatf("write %03h = %08h: response %0d, expected %0d", addr, data, resp, expect_error));
    if (!dsp_side(addr) && addr[15:4] != 12'h001 && waits != 0)
      fail($sformatf("fabric write %03h took %0d wait states", addr, waits));
    if (addr == A_KLD_DATA_LO && resp == R_OKAY) kld_lo_cache = data;
    if (addr == A_KLD_DATA_HI && resp == R_OKAY) kld_hi_cache = data;
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output int resp);
    int waits;
    ahb_xfer(addr, 1'b0, '0, 3'd2, T_NONSEQ, data, resp, waits);
    if (resp == R_OKAY && !dsp_side(addr) && waits != 0)
      fail($sformatf("fabric read %03h took %0d wait states", addr, waits));
  endtask

  task automatic ahb_read_ok(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    ahb_read(addr, data, resp);
    if (resp != R_OKAY) fail($sformatf("read %03h: response %0d", addr, resp));
  endtask

  // HIGH-LEVEL ACCESSES
  task automatic load_beat(input int lane, input int phase, input int slice, input logic [63:0] data,
                           input bit expect_error, output int resp);
    logic [31:0] rdata;
    int waits;
    if (!kld_cache_valid || kld_lo_cache != data[31:0]) ahb_write(A_KLD_DATA_LO, data[31:0]);
    if (!kld_cache_valid || kld_hi_cache != data[63:32]) ahb_write(A_KLD_DATA_HI, data[63:32]);
    kld_cache_valid = 1'b1;
    ahb_xfer(A_KLD_CMD, 1'b1, {12'd0, 4'(slice), 2'd0, 6'(phase), 6'd0, 2'(lane)}, 3'd2, T_NONSEQ,
             rdata, resp, waits);
  endtask

  task automatic load_checked(input int lane, input int phase, input int slice, input logic [63:0] data,
                              input bit expect_error);
    int resp;
    load_beat(lane, phase, slice, data, expect_error, resp);
    if (resp != (expect_error ? R_ERROR : R_OKAY))
      fail($sformatf("load lane %0d phase %0d slice %0d: response %0d, expected %0d",
                     lane, phase, slice, resp, expect_error));
  endtask

  task automatic poll_status(input int limit_cycles);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      ahb_read_ok(A_STATUS, status);
      tries++;
      if (tries * 4 > limit_cycles) fatal($sformatf("STATUS stuck at %08h", status));
    end while (status[1:0] != 2'b00);
  endtask

  // Readback of one slice. Returns 1 when done, 0 when withdrawn.
  task automatic readback_finish(input int lane, input int phase, input int slice, output logic [63:0] data,
                                 output bit done);
    logic [31:0] status, low, high;
    int tries;
    tries = 0;
    do begin
      ahb_read_ok(A_XP_STATUS, status);
      tries++;
      if (tries > 2000) fatal($sformatf("readback lane %0d phase %0d slice %0d never ended", lane, phase, slice));
    end while (status[2] || status[1:0] == 2'b00);
    if (status[1:0] == 2'b11) fail("XP_STATUS has done and withdrawn together");
    ahb_read_ok(A_XP_DATA_LO, low);
    ahb_read_ok(A_XP_DATA_HI, high);
    data = {high, low};
    done = status[0];
  endtask

  task automatic readback(input int lane, input int phase, input int slice, output logic [63:0] data,
                          output bit done);
    ahb_write(A_XP_CMD, {12'd0, 4'(slice), 2'd0, 6'(phase), 6'd0, 2'(lane)});
    readback_finish(lane, phase, slice, data, done);
  endtask

  task automatic wait_complete(input logic [3:0] mask, input longint limit_cycles);
    logic [31:0] status;
    longint start;
    start = dsp_edges();
    do begin
      ahb_read_ok(A_TBL_STATUS, status);
      if (dsp_edges() - start > limit_cycles)
        fatal($sformatf("tables %b not complete after %0d cycles (TBL_STATUS %08h)", mask, limit_cycles, status));
      if ((status[3:0] & mask) != mask) dsp_wait(64);
    end while ((status[3:0] & mask) != mask);
  endtask

  task automatic stream_request(input int lane, input int table_index);
    if (stream_credit[lane] == 0 && !stream_active[lane]) stream_table[lane] = table_index;
    else stream_table_next[lane] = table_index;
    stream_credit[lane]++;
    ahb_write(A_TBL_CTL, 32'(1) << lane);
  endtask

  task automatic stream_wait(input logic [3:0] mask, input longint limit_cycles);
    longint start;
    start = dsp_edges();
    for (int n = 0; n < 4; n++) begin
      while (mask[n] && (stream_credit[n] != 0 || stream_active[n])) begin
        dsp_tick();
        if (dsp_edges() - start > limit_cycles) fatal($sformatf("lane %0d stream did not end", n));
      end
    end
  endtask

  // RESETS
  task automatic dsp_reset_assert();
    dsp_rst_n = 1'b0;
    dsp_fall_edge = fab_edges();
    dsp_reset_window = 1'b1;
    for (int n = 0; n < 4; n++) begin
      stream_credit[n] = 0;
      stream_active[n] = 1'b0;
      if (stream_beat[n] != 0 && stream_beat[n] != 512) streams_cut[n]++;
      stream_beat[n] = 0;
    end
  endtask

  task automatic dsp_reset_release();
    dsp_rst_n = 1'b1;
    fork
      begin
        dsp_wait(12);
        if (dsp_rst_n) dsp_reset_window = 1'b0;
      end
    join_none
  endtask

  task automatic fab_reset_assert();
    fab_rst_n = 1'b0;
    other_busy = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = T_IDLE;
    kld_lo_cache = '0;
    kld_hi_cache = '0;
    kld_cache_valid = 1'b1;
  endtask

  task automatic reset_pulse(input bit dsp, input bit fab);
    if (dsp) dsp_reset_assert();
    if (fab) fab_reset_assert();
    #32;
    if (fab) fab_rst_n = 1'b1;
    if (dsp) dsp_reset_release();
  endtask

  // Release of a DSP reset as the fabric side sees it. Its four synchronizer
  // stages release at the fourth rising fab_clk edge after dsp_rst_n rises,
  // wherever the release falls in the fabric cycle, so an address phase at
  // that edge still reads STATUS[0] high and one at the next edge reads it low.
  task automatic release_probe(input int release_edge);
    logic [31:0] status;
    for (int offset = 0; offset < 4; offset++) begin
      for (int edge_index = release_edge - 1; edge_index <= release_edge + 1; edge_index++) begin
        dsp_reset_assert();
        #40;
        @(posedge fab_clk);
        #(real'(offset) * fab_half / 2.0 + 0.15 * period_ns);
        dsp_reset_release();
        repeat (edge_index - 1) @(posedge fab_clk);
        #(fab_quarter);
        ahb_hsel = 1'b1;
        ahb_haddr = A_STATUS;
        ahb_htrans = T_NONSEQ;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        fab_tick();
        ahb_hsel = 1'b0;
        ahb_htrans = T_IDLE;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("STATUS read after a DSP reset release did not end at once");
        status = ahb_hrdata;
        if (status[0] !== (edge_index <= release_edge))
          fail($sformatf("STATUS[0] %b for an address phase at fabric edge %0d after the DSP reset release",
                         status[0], edge_index));
        fab_tick();
        bus_free_time = $realtime;
      end
    end
    dsp_wait(12);
  endtask

  // RANDOM START
  task automatic random_start(input int cycles);
    drive_lanes = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      fab_tick();
      ahb_hsel = bench_random() % 2 == 1;
      ahb_haddr = 16'(bench_random());
      ahb_htrans = 2'(bench_random());
      ahb_hwrite = 1'(bench_random());
      ahb_hsize = 3'(bench_random());
      ahb_hburst = 3'(bench_random());
      ahb_hprot = 4'(bench_random());
      ahb_hwdata = bench_random();
      scan_en = bench_random() % 8 == 0;
      test_mode = bench_random() % 8 == 0;
      scan_in = 20'(bench_random());
      for (int n = 0; n < 4; n++) begin
        smp_valid[n] = 1'(bench_random());
        smp_sample[n] = 8'(bench_random());
        smp_phase[n] = 6'(bench_random());
        smp_symbols[n] = bench_random();
        tbl_ready[n] = 1'(bench_random());
      end
    end
  endtask

  // FIGURE
  task automatic figure_mark();
    logic [31:0] value;
    figure_upd_base = 0;
    figure_offered_base = 0;
    for (int n = 0; n < 4; n++) begin
      ahb_read_ok(A_UPD_COUNT + 16'(16 * n), value);
      figure_upd_base += value;
      figure_offered_base += offered[n];
    end
    figure_window = 1;
    $display("FIGURE virus_start_ns %0.1f", $realtime);
  endtask

  task automatic figure_print();
    logic [31:0] value;
    longint upd, cycles;
    upd = -figure_upd_base;
    cycles = -figure_offered_base;
    for (int n = 0; n < 4; n++) begin
      ahb_read_ok(A_UPD_COUNT + 16'(16 * n), value);
      upd += value;
      cycles += offered[n];
    end
    if (cycles == 0) fatal("no sample was offered for the figure");
    $display("FIGURE updates_per_lane_cycle %0.4f", real'(upd) / real'(cycles));
  endtask

  // RESET SWEEP
  logic [63:0] shadow [4][64][16];
  bit          shadow_known [4][64][16];

  task automatic sweep_access(input int kind, input int iter, input logic [63:0] data, output int resp);
    logic [31:0] rdata;
    int waits;
    case (kind)
      0: begin
        stream_credit[1]++;
        stream_table[1] = -1;
        ahb_xfer(A_TBL_CTL, 1'b1, 32'h2, 3'd2, T_NONSEQ, rdata, resp, waits);
      end
      1: ahb_xfer(A_KLD_CMD, 1'b1, {12'd0, 4'(iter % NUM_SLICES), 2'd0, 6'(iter % 8), 6'd0, 2'd3},
                  3'd2, T_NONSEQ, rdata, resp, waits);
      2: ahb_xfer(A_XP_CMD, 1'b1, {12'd0, 4'(iter % NUM_SLICES), 2'd0, 6'(iter % 8), 6'd0, 2'd1},
                  3'd2, T_NONSEQ, rdata, resp, waits);
      3: begin
        ahb_xfer(A_UPD_COUNT + 16'h10, 1'b0, '0, 3'd2, T_NONSEQ, rdata, resp, waits);
        if (resp == R_OKAY && rdata != 0) fail($sformatf("UPD_COUNT[1] of an idle lane reads %0d", rdata));
      end
      default: begin
        ahb_xfer(A_LANE_CTL + 16'h4, 1'b1, {24'd0, 4'(iter % 16), 4'd0}, 3'd2, T_NONSEQ, rdata, resp, waits);
        // the command itself runs after the write has completed
        if (resp == R_OKAY) begin
          int tries;
          logic [31:0] status;
          tries = 0;
          do begin
            ahb_read(A_STATUS, status, resp);
            tries++;
          end while (resp == R_OKAY && status[1] && tries < 200);
          resp = R_OKAY;
        end
      end
    endcase
  endtask

  task automatic check_shadow_word(input int lane, input int phase, input int slice, input logic [63:0] alternative,
                                   input bit has_alternative);
    logic [63:0] data;
    bit done;
    readback(lane, phase, slice, data, done);
    if (!done) begin
      fail($sformatf("readback lane %0d phase %0d slice %0d withdrawn", lane, phase, slice));
    end else if (has_alternative && data === alternative) begin
      shadow[lane][phase][slice] = alternative;
    end else if (data !== shadow[lane][phase][slice]) begin
      fail($sformatf("lane %0d phase %0d slice %0d: got %s expected %s", lane, phase, slice, hex64(data),
                     hex64(shadow[lane][phase][slice])));
    end
  endtask

  task automatic sweep(input bit fab_domain);
    int span [5];
    int resp, first_resp, tries, iter, word_phase, word_slice, first_phase, first_slice;
    logic [31:0] value, value2, status;
    logic [63:0] sweep_data, first_data;
    int must_streams, issued_streams, stream_base;

    // transfer lengths, measured without a reset
    for (int kind = 0; kind < 5; kind++) begin
      real t0;
      t0 = $realtime;
      sweep_access(kind, 0, '0, resp);
      span[kind] = int'($realtime - t0) + 2;
      if (kind == 1) shadow[3][0][0] = {kld_hi_cache, kld_lo_cache};
      if (kind == 0) stream_wait(4'b0010, 100000);
      $display("sweep: access kind %0d lasts %0d ns", kind, span[kind]);
    end
    must_streams = streams_done[1];
    issued_streams = streams_done[1];
    stream_base = streams_done[1];

    iter = 0;
    // KLD_CMD clears the table of lane 3 only, so the stream requests to lane 1 stay quick
    for (int kind = 0; kind < 5; kind++) begin
      for (int offset = 0; offset <= span[kind]; offset++) begin
        iter++;
        word_phase = iter % 8;
        word_slice = iter % NUM_SLICES;
        first_phase = (iter + 3) % 8;
        first_slice = (iter + 1) % NUM_SLICES;
        sweep_data = {bench_random(), bench_random()};
        first_data = (kind == 1) ? sweep_data : {bench_random(), bench_random()};
        if (fab_domain && kind == 0) stream_wait(4'b0010, 100000);
        ahb_write(A_KLD_DATA_LO, sweep_data[31:0]);
        ahb_write(A_KLD_DATA_HI, sweep_data[63:32]);

        fork
          sweep_access(kind, iter, sweep_data, resp);
          begin
            @(posedge fab_clk);
            #(2.0 * fab_half + real'(offset) + 0.3);
            if (fab_domain) fab_reset_assert(); else dsp_reset_assert();
            #32;
            if (fab_domain) fab_rst_n = 1'b1; else dsp_reset_release();
          end
        join

        if (!fab_domain) begin
          // a load beat in the first fabric cycle after the release, repeated while the DSP side is in reset
          if (kind != 1) begin
            ahb_write(A_KLD_DATA_LO, first_data[31:0]);
            ahb_write(A_KLD_DATA_HI, first_data[63:32]);
          end
          tries = 0;
          do begin
            load_beat(3, first_phase, first_slice, first_data, 1'b0, first_resp);
            tries++;
            if (tries > 64) fatal("KLD_CMD still ends with ERROR 64 accesses after a DSP reset");
          end while (first_resp == R_ERROR);
          if (first_resp != R_OKAY) fail("KLD_CMD after a DSP reset was aborted");
          poll_status(20000);
          ahb_read_ok(A_TBL_STATUS, status);
          if (status[7:0] != 8'h00)
            fail($sformatf("TBL_STATUS %02h after a DSP reset, expected 00", status[7:0]));
          ahb_read_ok(A_UPD_COUNT, value);
          if (value != 0) fail($sformatf("UPD_COUNT[0] %0d after a DSP reset", value));
        end else begin
          // the fabric synchronizer releases after the fourth edge, so the access is taken at the fifth
          repeat (3) @(posedge fab_clk);
          ahb_write(A_LANE_CTL, 32'hF1);
          ahb_read_ok(A_LANE_CTL, value);
          if (value != 32'hF1) fail($sformatf("LANE_CTL[0] %08h after the first write, expected 000000f1", value));
          for (int n = 1; n < 4; n++) begin
            ahb_read_ok(A_LANE_CTL + 16'(4 * n), value);
            if (value != 0) fail($sformatf("LANE_CTL[%0d] %08h after a fabric reset", n, value));
          end
          ahb_read_ok(A_KLD_DATA_LO, value);
          ahb_read_ok(A_KLD_DATA_HI, value2);
          if (value != 0 || value2 != 0) fail("KLD_DATA not cleared by a fabric reset");
          poll_status(20000);
          // lane 2 has drained, lane 0 adapts again
          dsp_wait(40);
          ahb_read_ok(A_UPD_COUNT + 16'h20, value);
          ahb_read_ok(A_UPD_COUNT, value2);
          dsp_wait(64);
          ahb_read_ok(A_UPD_COUNT + 16'h20, status);
          if (status != value) fail("lane 2 still adapts after a fabric reset");
          ahb_read_ok(A_UPD_COUNT, status);
          if (status == value2) fail("lane 0 does not adapt after LANE_CTL[0] was written");
        end

        // fate of the access that met the reset
        if (kind == 0) begin
          issued_streams++;
          if (resp == R_OKAY && fab_domain) must_streams++;
          if (fab_domain) begin
            ahb_read_ok(A_TBL_STATUS, status);
            if (!status[5] && !stream_active[1] && stream_credit[1] > 0) stream_credit[1] = 0;
          end
        end
        if (kind == 1) begin
          if (resp == R_OKAY) shadow[3][word_phase][word_slice] = sweep_data;
          else check_shadow_word(3, word_phase, word_slice, sweep_data, 1'b1);
        end
        if (!fab_domain) begin
          shadow[3][first_phase][first_slice] = first_data;
          check_shadow_word(3, first_phase, first_slice, '0, 1'b0);
        end
      end
    end

    if (fab_domain) begin
      stream_wait(4'b0010, 100000);
      if (streams_done[1] < must_streams || streams_done[1] > issued_streams)
        fail($sformatf("lane 1 sent %0d streams for %0d requests, %0d of them answered OKAY",
                       streams_done[1] - stream_base, issued_streams - stream_base, must_streams - stream_base));
      ahb_write(A_LANE_CTL + 16'h8, 32'hF1);
    end
  endtask

  // PROBE RUNS
  // A sample registered at the lane's port at edge A writes back at A + 9.
  localparam int PORT_TO_WRITEBACK = 9;
  localparam int WAIT_LIMIT = 256;

  task automatic need_probe(input string what);
    if (!vce_probe_pkg::present) fatal({what, " needs the probe build, tb/vce_top_probe.sv"});
  endtask

  task automatic inject(input int lane, input longint writeback, input logic [47:0] entry);
    if (writeback - PORT_TO_WRITEBACK <= dsp_edges() + 1)
      fatal($sformatf("lane %0d: write-back edge %0d is already too close", lane, writeback));
    inject_entry[lane] = entry;
    inject_edge[lane] = writeback - PORT_TO_WRITEBACK;
  endtask

  // The caller clears request_edge before it can issue the request.
  task automatic await_request(input int lane, input bit for_read);
    longint start;
    start = dsp_edges();
    while (vce_probe_pkg::request_edge[lane] < 0 || vce_probe_pkg::request_read[lane] != for_read) begin
      if (vce_probe_pkg::request_edge[lane] >= 0) vce_probe_pkg::request_edge[lane] = -1;
      dsp_tick();
      if (dsp_edges() - start > 8000)
        fatal($sformatf("lane %0d: no export request for the %s", lane, for_read ? "readback" : "builder"));
    end
  endtask

  // Review case S3. A sample of the phase that a request waits for is placed
  // so that its write-back lands offset cycles after the edge at which kernel
  // I/O withdraws the request. In builder mode the request is the builder's,
  // for a phase that no sample answers, while a readback of another phase of
  // the same lane waits behind it in the collector.
  task automatic collide(input int lane, input int phase, input int slice, input int offset, input bit builder,
                         input bit expect_withdrawn, input int pointer, input logic [63:0] expected);
    longint request, target, withdrawal, writeback;
    string kind;
    logic [5:0] victim;
    logic [63:0] data;
    bit done;
    need_probe("COLLIDE");
    vce_probe_pkg::withdraw_edge[lane] = -1;
    vce_probe_pkg::capture_edge[lane] = -1;
    if (builder) begin
      // a builder request still waiting after 32 cycles is never answered by the filler
      do begin
        vce_probe_pkg::request_edge[lane] = -1;
        await_request(lane, 1'b0);
        request = vce_probe_pkg::request_edge[lane];
        victim = vce_probe_pkg::request_phase[lane];
        dsp_wait(32);
      end while (!vce_probe_pkg::exporting[lane] || vce_probe_pkg::request_edge[lane] != request);
      ahb_write(A_XP_CMD, {12'd0, 4'(slice), 2'd0, 6'(phase), 6'd0, 2'(lane)});
      target = request + WAIT_LIMIT + offset;
      inject(lane, target, samples[pointer + int'(victim)]);
    end else begin
      vce_probe_pkg::request_edge[lane] = -1;
      ahb_write(A_XP_CMD, {12'd0, 4'(slice), 2'd0, 6'(phase), 6'd0, 2'(lane)});
      await_request(lane, 1'b1);
      request = vce_probe_pkg::request_edge[lane];
      victim = vce_probe_pkg::request_phase[lane];
      if (victim != 6'(phase)) fail($sformatf("readback request for phase %0d carries phase %0d", phase, victim));
      target = request + WAIT_LIMIT + offset;
      inject(lane, target, samples[pointer]);
    end
    readback_finish(lane, phase, slice, data, done);

    // proof that the intended edges were hit
    withdrawal = vce_probe_pkg::withdraw_edge[lane];
    writeback = vce_probe_pkg::writeback_edge[lane][victim];
    kind = builder ? "builder" : "readback";
    if (writeback < 0)
      $display("S3 lane %0d phase %0d (%s request at edge %0d): no write-back of the phase", lane, victim, kind, request);
    else if (withdrawal >= 0)
      $display("S3 lane %0d phase %0d (%s request at edge %0d): withdrawal at edge %0d, write-back at %0d, offset %0d",
               lane, victim, kind, request, withdrawal, writeback, writeback - withdrawal);
    else
      $display("S3 lane %0d phase %0d (%s request at edge %0d): answered by the write-back at edge %0d",
               lane, victim, kind, request, writeback);
    if (writeback != target)
      fail($sformatf("S3 write-back of phase %0d at edge %0d, intended %0d", victim, writeback, target));
    if (offset >= 0 && withdrawal != request + WAIT_LIMIT)
      fail($sformatf("S3 withdrawal at edge %0d, expected %0d", withdrawal, request + WAIT_LIMIT));
    if (offset < 0 && withdrawal >= 0)
      fail($sformatf("S3 request answered at edge %0d and still withdrawn at %0d", writeback, withdrawal));
    // the lane sees kxp_req one cycle late, through its port register
    if (!builder && (vce_probe_pkg::capture_edge[lane] == target) != (offset <= 1))
      fail($sformatf("S3 lane capture at edge %0d for a write-back at %0d, offset %0d",
                     vce_probe_pkg::capture_edge[lane], writeback, offset));
    if (offset == 0 && writeback == target && withdrawal == target)
      $display("S3 collision hit: lane %0d phase %0d, write-back and withdrawal at dsp_clk edge %0d", lane, victim, target);

    // outcome at the ports
    if (expect_withdrawn && done)
      fail($sformatf("S3 readback lane %0d phase %0d slice %0d answered, expected withdrawn", lane, phase, slice));
    if (!expect_withdrawn && !done)
      fail($sformatf("S3 readback lane %0d phase %0d slice %0d withdrawn", lane, phase, slice));
    if (data !== expected)
      fail($sformatf("S3 readback lane %0d phase %0d slice %0d: XP_DATA %s expected %s", lane, phase, slice,
                     hex64(data), hex64(expected)));
  endtask

  task automatic deposit(input int lane, input int counter, input logic [31:0] value);
    longint start;
    need_probe("DEPOSIT");
    vce_probe_pkg::deposit_lane = lane;
    vce_probe_pkg::deposit_counter = counter;
    vce_probe_pkg::deposit_value = value;
    vce_probe_pkg::deposit_pending = 1'b1;
    start = dsp_edges();
    while (vce_probe_pkg::deposit_pending) begin
      dsp_tick();
      if (dsp_edges() - start > 4) fatal("counter deposit not taken");
    end
  endtask

  // SCRIPT
  task automatic run_script();
    logic [127:0] line;
    logic [7:0]  op, a, b, c;
    logic [31:0] d;
    logic [63:0] e;
    logic [31:0] value;
    logic [63:0] data;
    int resp, waits, pc;
    bit done;
    pc = 1;
    forever begin
      line = script[pc];
      {op, a, b, c, d, e} = line;
      pc++;
      case (op)
        OP_END: break;

        OP_LOAD: begin
          load_checked(a, b, c, e, d[0]);
          if (!d[0]) shadow[a][b][c] = e;
        end

        OP_LOAD_BLOCK: begin
          int unsigned state;
          int count;
          logic [63:0] word;
          state = d;
          count = (c == 0) ? 64 : c;
          for (int p = 0; p < count; p++)
            for (int s = 0; s < NUM_SLICES; s++)
              if (e[s]) begin
                state = xorshift(state);
                word[63:32] = state;
                state = xorshift(state);
                word[31:0] = state;
                for (int j = 0; j < 4; j++)
                  word[16 * j +: 16] = 16'($signed(word[16 * j +: 16]) >>> e[23:16]);
                load_checked(a, (b + p) % 64, s, word, 1'b0);
                shadow[a][(b + p) % 64][s] = word;
              end
        end

        OP_CTL: ahb_write(A_LANE_CTL + 16'(4 * a), {24'd0, c[3:0], 3'd0, b[0]});

        OP_SETTLE: begin
          poll_status(100000);
          dsp_wait(d);
        end

        OP_WAIT: dsp_wait(d);

        OP_COMPLETE: wait_complete(a[3:0], d == 0 ? 400000 : d);

        OP_SOURCE: begin
          src_kind[a] = b;
          src_random[a] = c[0];
          if (b == 1) src_ptr[a] = d;
          else src_state[a] = d;
          src_start[a] = d;
          src_loop[a] = (b == 1) ? int'(e[63:48]) : 0;
          src_base[a] = int'(e[5:0]);
          src_modulus[a] = (e[14:8] == 0) ? 64 : int'(e[14:8]);
          src_mask[a] = int'(e[21:16]);
          src_index[a] = 0;
        end

        OP_RUN, OP_RUN_WAIT: begin
          longint start;
          if (op == OP_RUN) begin
            dsp_tick();
            for (int n = 0; n < 4; n++) if (a[n]) run_left[n] = d;
          end
          start = dsp_edges();
          while (!(op == OP_RUN && b[1]) && (run_left[0] != 0 || run_left[1] != 0 || run_left[2] != 0 || run_left[3] != 0)) begin
            // keep the tables streaming while the samples run
            if (b[0]) begin
              for (int n = 0; n < 4; n++)
                if (c[n] && stream_credit[n] == 0 && !stream_active[n]) stream_request(n, -1);
            end
            dsp_tick();
            if (dsp_edges() - start > longint'(d) + 100000) fatal("sample run did not end");
          end
          if (!(op == OP_RUN && b[1])) dsp_tick();
          // the power window ends with the first sample run after the mark
          if (figure_window) begin
            figure_window = 0;
            $display("FIGURE virus_end_ns %0.1f", $realtime);
          end
        end

        OP_BACKGROUND: for (int n = 0; n < 4; n++) background[n] = a[n];

        OP_READBACK: begin
          readback(a, b, c, data, done);
          if (!done && !d[0] && !d[1])
            fail($sformatf("readback lane %0d phase %0d slice %0d withdrawn", a, b, c));
          if (done && d[1])
            fail($sformatf("readback lane %0d phase %0d slice %0d not withdrawn", a, b, c));
          if (done && !d[2] && data !== e)
            fail($sformatf("readback lane %0d phase %0d slice %0d: got %s expected %s", a, b, c,
                           hex64(data), hex64(e)));
          if (!done && d[3] && data !== e)
            fail($sformatf("XP_DATA changed by a withdrawn readback: %s, expected %s", hex64(data), hex64(e)));
        end

        OP_STREAM: begin
          stream_request(a, (b == 8'hFF) ? -1 : int'(b));
          if (c[0]) stream_wait(4'(1) << a, 400000);
        end

        OP_STREAM_WAIT: stream_wait(a[3:0], d == 0 ? 400000 : d);

        OP_READY: begin
          ready_mode[a] = b;
          ready_density[a] = c;
          ready_limit[a] = d;
          ready_state[a] = 32'h9E37_79B9 ^ a;
        end

        OP_READ: begin
          ahb_read(d[15:0], value, resp);
          if (resp != (c[0] ? R_ERROR : R_OKAY))
            fail($sformatf("read %03h: response %0d, expected %0d", d[15:0], resp, c[0]));
          else if (resp == R_OKAY && c[1]) begin
            if (last_read.exists(d) && value < last_read[d])
              fail($sformatf("read %03h went back from %0d to %0d", d[15:0], last_read[d], value));
            if (value > e[31:0])
              fail($sformatf("read %03h: %0d above the final value %0d", d[15:0], value, e[31:0]));
            last_read[d] = value;
          end else if (resp == R_OKAY && c[2]) begin
            if (value < e[31:0])
              fail($sformatf("read %03h: %0d, expected at least %0d", d[15:0], value, e[31:0]));
          end else if (resp == R_OKAY && c[3]) begin
            if (step_base.exists(d) && !step_size.exists(d)) begin
              step_size[d] = value - step_base[d];
              if (step_size[d] == 0) fail($sformatf("read %03h did not rise", d[15:0]));
            end else if (step_base.exists(d) && value - step_base[d] != step_size[d])
              fail($sformatf("read %03h rose by %0d, the first time by %0d", d[15:0], value - step_base[d],
                             step_size[d]));
            step_base[d] = value;
          end else if (resp == R_OKAY && (value & e[63:32]) !== (e[31:0] & e[63:32]))
            fail($sformatf("read %03h: got %08h expected %08h mask %08h", d[15:0], value, e[31:0], e[63:32]));
        end

        OP_WRITE: ahb_write(d[15:0], e[31:0], c[0]);

        OP_XFER: begin
          ahb_xfer(d[15:0], d[20], e[31:0], d[18:16], d[25:24], value, resp, waits, d[26],
                   int'(d[31:28]), e[63:32]);
          if (resp != (c[0] ? R_ERROR : R_OKAY))
            fail($sformatf("transfer %03h size %0d trans %0d write %0d: response %0d, expected %0d",
                           d[15:0], d[18:16], d[25:24], d[20], resp, c[0]));
          if (c[1] && waits != 0)
            fail($sformatf("transfer %03h trans %0d took %0d wait states", d[15:0], d[25:24], waits));
          if (c[2] && resp == R_OKAY && value !== e[63:32])
            fail($sformatf("transfer %03h read %08h expected %08h", d[15:0], value, e[63:32]));
        end

        OP_FIGURE: if (b == 0) figure_mark(); else figure_print();

        OP_RESET: begin
          case (b)
            0: reset_pulse(a[0], a[1]);
            1: begin
              if (a[0]) dsp_reset_assert();
              if (a[1]) fab_reset_assert();
            end
            default: begin
              if (a[1]) fab_rst_n = 1'b1;
              if (a[0]) dsp_reset_release();
            end
          endcase
          if (a[1] && b != 1) repeat (5) @(posedge fab_clk);
        end

        OP_BEATS: begin
          longint start;
          start = dsp_edges();
          while (!(stream_active[a] && stream_beat[a] >= d)) begin
            dsp_tick();
            if (dsp_edges() - start > 400000) fatal($sformatf("lane %0d stream never reached beat %0d", a, d));
          end
        end

        OP_SWEEP: sweep(a[1]);

        OP_CHECK_SHADOW:
          for (int n = 0; n < 4; n++)
            if (a[n])
              for (int p = 0; p < c; p++)
                for (int s = 0; s < NUM_SLICES; s++)
                  check_shadow_word(n, b + p, s, '0, 1'b0);

        OP_STREAM_COUNT: begin
          if (streams_done[a] != d)
            fail($sformatf("lane %0d completed %0d streams, expected %0d", a, streams_done[a], d));
          if (streams_cut[a] != e[31:0])
            fail($sformatf("lane %0d had %0d streams cut by a reset, expected %0d", a, streams_cut[a], e[31:0]));
        end

        OP_RELEASE: release_probe(int'(a));

        OP_MARK: $display("%0.1f ns: mark %0d", $realtime, d);

        OP_COLLIDE: collide(a, b, c, int'($signed(d[7:0])), d[9], d[8], int'(d[31:16]), e);

        OP_DEPOSIT: deposit(a, b, d);

        default: fatal($sformatf("unknown script op %02h at line %0d", op, pc - 1));
      endcase
    end
  endtask

  // MAIN
  initial begin
    real watchdog_ns;
    bit random;
    if ($value$plusargs("period_ns=%f", period_ns) == 0) period_ns = 1.0;
    if ($value$plusargs("test=%s", test_name) == 0) test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0) seed = 1;
    rand_state = seed * 32'h9E37_79B9 + 32'h1;
    dsp_half = period_ns / 2.0;
    fab_half = period_ns;
    dsp_quarter = period_ns / 4.0;
    // fabric inputs change on a dsp_clk rising edge, which fab_clk never shares
    fab_quarter = period_ns / 2.0;
    watchdog_ns = 3.0e6 * period_ns;

    fork
      while (running) #(dsp_half) dsp_clk = ~dsp_clk;
      while (running) #(fab_half) fab_clk = ~fab_clk;
      begin
        while (running && $realtime < watchdog_ns) #(1000.0 * period_ns);
        if (running) fatal("watchdog expired");
      end
    join_none

    for (int n = 0; n < 4; n++) begin
      smp_sample[n] = '0;
      smp_phase[n] = '0;
      smp_symbols[n] = '0;
      src_kind[n] = 0;
      src_modulus[n] = 64;
      run_left[n] = 0;
      background[n] = 1'b0;
      offered[n] = 0;
      ready_mode[n] = 1;
      stream_credit[n] = 0;
      stream_table[n] = -1;
      stream_table_next[n] = -1;
      stream_active[n] = 1'b0;
      stream_beat[n] = 0;
      streams_done[n] = 0;
      streams_cut[n] = 0;
      hold_pending[n] = 1'b0;
      src_loop[n] = 0;
      inject_edge[n] = -1;
    end

    case_dir = {"tests/cases/", test_name, "/"};
    $readmemh({case_dir, "script.hex"}, script);
    $readmemh({case_dir, "samples.hex"}, samples);
    $readmemh({case_dir, "tables.hex"}, tables);
    if (script[0][127:120] !== OP_HEADER || script[0][95:64] !== NUM_COEFFS)
      fatal($sformatf("case data of %s missing or made for another NUM_COEFFS", test_name));
    random = script[0][0];
    $display("test %s, period %0.3f ns, seed %0d", test_name, period_ns, seed);

    // power-up: both resets together
    if (random) begin
      dsp_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      random_start(20 + int'(bench_random() % 40));
      #(real'(bench_random() % 1000) / 1000.0);
    end
    dsp_reset_assert();
    fab_reset_assert();
    ahb_hwrite = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #32;
    for (int n = 0; n < 4; n++) begin
      smp_valid[n] = 1'b0;
      tbl_ready[n] = 1'b1;
    end
    drive_lanes = 1'b1;
    fab_rst_n = 1'b1;
    dsp_reset_release();
    dsp_wait(12);
    judge = 1'b1;
    vce_bench_pkg::reset_done = 1'b1;
    if ($test$plusargs("probe")) need_probe("+probe");

    run_script();

    dsp_wait(16);
    running = 1'b0;
    #(4.0 * period_ns);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
  end

endmodule
