diff -ruN a/tb/plusargs.txt b/tb/plusargs.txt
--- a/tb/plusargs.txt
+++ b/tb/plusargs.txt
@@ -12,3 +12,7 @@
 +test=ahb +verilator+rand+reset+2 +verilator+seed+10 +verilator+quiet
 +test=collide +probe +verilator+rand+reset+2 +verilator+seed+13 +verilator+quiet
 +test=saturate +probe +verilator+rand+reset+2 +verilator+seed+14 +verilator+quiet
++test=clear_meet +probe +verilator+rand+reset+2 +verilator+seed+15 +verilator+quiet
++test=rst_dsp +probe +verilator+rand+reset+2 +verilator+seed+16 +verilator+quiet
++test=rst_fab +probe +verilator+rand+reset+2 +verilator+seed+17 +verilator+quiet
++test=rst_both +probe +seed=18 +verilator+rand+reset+2 +verilator+seed+18 +verilator+quiet
diff -ruN a/tb/vce_top_probe.sv b/tb/vce_top_probe.sv
--- a/tb/vce_top_probe.sv
+++ b/tb/vce_top_probe.sv
@@ -110,14 +110,114 @@
              drains[3]);
   end
 
-  // COUNTER DEPOSIT
-  // Written between two rising edges, so the next count starts from the value.
+  // COUNTER WATCH
+  // A pulse at a lane's update ports is registered at the top at the next
+  // edge and counted at the one after. At every edge the four counters of a
+  // lane therefore add the event of that edge, or all fall to zero (a clear
+  // or a DSP reset), and any other change fails. The watch takes the lane's
+  // ports only and the counters themselves.
+  logic [31:0] counted [4][4];
+  bit          pipe_valid [4][2];
+  bit          pipe_hazard [4][2];
+  bit          pipe_saturated [4][2];
+  int unsigned pipe_magnitude [4][2];
+  bit          tracking [4] = '{default: 1'b0};
+  int          counter_clears [4] = '{default: 0};
+
+  function automatic logic [31:0] add_saturating(input logic [31:0] value, input int unsigned amount);
+    logic [32:0] sum;
+    sum = {1'b0, value} + 33'(amount);
+    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
+  endfunction
+
+  task automatic watch_counters(input int lane, input logic valid, input logic [8:0] error, input logic saturated,
+                                input logic hazard);
+    logic [31:0] now [4];
+    logic [31:0] expected [4];
+    bit event_valid, event_hazard, event_saturated, unknown, zero, same;
+    int unsigned event_magnitude;
+    int err;
+    longint edge_now;
+    edge_now = next_edge() - 1;
+    unknown = $isunknown({valid, error, saturated, hazard});
+    for (int i = 0; i < 4; i++) begin
+      now[i] = bench.dut.u_status.counter[lane][i];
+      if ($isunknown(now[i])) unknown = 1'b1;
+    end
+
+    // the event counted at this edge left the lane two edges ago
+    event_valid = pipe_valid[lane][1];
+    event_hazard = pipe_hazard[lane][1];
+    event_saturated = pipe_saturated[lane][1];
+    event_magnitude = pipe_magnitude[lane][1];
+    pipe_valid[lane][1] = pipe_valid[lane][0];
+    pipe_hazard[lane][1] = pipe_hazard[lane][0];
+    pipe_saturated[lane][1] = pipe_saturated[lane][0];
+    pipe_magnitude[lane][1] = pipe_magnitude[lane][0];
+    pipe_valid[lane][0] = (valid === 1'b1);
+    pipe_hazard[lane][0] = (hazard === 1'b1);
+    pipe_saturated[lane][0] = (saturated === 1'b1);
+    err = unknown ? 0 : int'($signed(error));
+    pipe_magnitude[lane][0] = (err < 0) ? -err : err;
+    if (valid === 1'b1) begin
+      vce_probe_pkg::count_edge[lane] = next_edge() + 1;
+      vce_probe_pkg::count_kind[lane] = (hazard === 1'b1) ? 1 : ((saturated === 1'b1) ? 2 : 0);
+    end
+
+    if (!bench.judge || bench.dsp_reset_window || unknown) tracking[lane] = 1'b0;
+    if (tracking[lane]) begin
+      for (int i = 0; i < 4; i++) expected[i] = counted[lane][i];
+      if (event_valid && event_hazard) begin
+        expected[1] = add_saturating(expected[1], 1);
+      end else if (event_valid) begin
+        expected[0] = add_saturating(expected[0], 1);
+        expected[2] = add_saturating(expected[2], event_saturated ? 1 : 0);
+        expected[3] = add_saturating(expected[3], event_magnitude);
+      end
+      zero = 1'b1;
+      same = 1'b1;
+      for (int i = 0; i < 4; i++) begin
+        if (now[i] != 0) zero = 1'b0;
+        if (now[i] != expected[i]) same = 1'b0;
+      end
+      if (!same && zero) begin
+        vce_probe_pkg::clear_edge[lane] = edge_now;
+        counter_clears[lane]++;
+      end else if (!same) begin
+        bench.fail($sformatf("lane %0d counters at edge %0d: %0d %0d %0d %0d, expected %0d %0d %0d %0d or all zero",
+                             lane, edge_now, now[0], now[1], now[2], now[3], expected[0], expected[1], expected[2],
+                             expected[3]));
+      end
+    end
+    for (int i = 0; i < 4; i++) counted[lane][i] = now[i];
+    tracking[lane] = !unknown;
+  endtask
+
+  `define VCE_COUNT(N) \
+    watch_counters(N, bench.dut.u_lane``N.upd_valid, bench.dut.u_lane``N.upd_error, \
+                   bench.dut.u_lane``N.upd_saturated, bench.dut.u_lane``N.upd_hazard)
+
+  // Deposits are written between two rising edges, so the next count starts
+  // from the value, and the watch takes the value as it is.
   always @(negedge bench.dsp_clk) begin
     if (vce_probe_pkg::deposit_pending) begin
       bench.dut.u_status.counter[vce_probe_pkg::deposit_lane][vce_probe_pkg::deposit_counter] =
         vce_probe_pkg::deposit_value;
       vce_probe_pkg::deposit_pending = 1'b0;
+      tracking[vce_probe_pkg::deposit_lane] = 1'b0;
     end
+    `VCE_COUNT(0);
+    `VCE_COUNT(1);
+    `VCE_COUNT(2);
+    `VCE_COUNT(3);
+  end
+
+  `undef VCE_COUNT
+
+  initial begin
+    wait (!bench.running);
+    $display("counter watch: %0d, %0d, %0d and %0d clears on lanes 0 to 3", counter_clears[0], counter_clears[1],
+             counter_clears[2], counter_clears[3]);
   end
 
 endmodule
diff -ruN a/tb/vce_top_tb.sv b/tb/vce_top_tb.sv
--- a/tb/vce_top_tb.sv
+++ b/tb/vce_top_tb.sv
@@ -16,6 +16,9 @@
   int          deposit_lane;
   int          deposit_counter;
   logic [31:0] deposit_value;
+  longint      clear_edge [4] = '{default: -1};     // all four counters fell to zero
+  longint      count_edge [4] = '{default: -1};     // the last update pulse is counted
+  int          count_kind [4];                      // 0 write-back, 1 hazard, 2 clamped write-back
 endpackage
 
 module vce_top_tb;
@@ -50,6 +53,12 @@
   localparam logic [7:0] OP_RELEASE      = 8'h19;
   localparam logic [7:0] OP_COLLIDE      = 8'h1A;
   localparam logic [7:0] OP_DEPOSIT      = 8'h1B;
+  localparam logic [7:0] OP_CLEAR_CHECK  = 8'h1C;
+  localparam logic [7:0] OP_PAIR         = 8'h1D;
+  localparam logic [7:0] OP_FIRST        = 8'h1E;
+  localparam logic [7:0] OP_CLEAR_SWEEP  = 8'h1F;
+  localparam logic [7:0] OP_CLEAR_CAL    = 8'h20;
+  localparam logic [7:0] OP_CLEAR_MEET   = 8'h21;
   localparam logic [7:0] OP_HEADER       = 8'hF0;
 
   // REGISTER MAP
@@ -172,7 +181,8 @@
   // CASE DATA
   string test_name;
   string case_dir;
-  logic [127:0] script [0:8191];
+  string case_root;                                 // folder of the case scripts
+  logic [127:0] script [0:32767];
   logic [47:0]  samples [0:8191];
   logic [63:0]  tables [0:16383];
 
@@ -203,6 +213,8 @@
   longint      offered [4];
   longint      inject_edge [4];      // rising edge that registers the injected sample
   logic [47:0] inject_entry [4];
+  int unsigned inject_pointer [4];   // further entries of an injected sequence
+  int          inject_left [4];
 
   // table ready patterns
   int          ready_mode [4];
@@ -369,10 +381,16 @@
     logic [5:0]  phase;
     logic [31:0] symbols;
     if (inject_edge[n] == dsp_edges() + 1) begin
-      // placed by the probe runs; the source resumes in the next cycle
+      // placed by the probe runs; the source resumes after the last entry
       {smp_phase[n], smp_sample[n], smp_symbols[n]} = inject_entry[n][45:0];
-      smp_valid[n] = 1'b1;
+      smp_valid[n] = !inject_entry[n][46];
       inject_edge[n] = -1;
+      if (inject_left[n] > 0) begin
+        inject_entry[n] = samples[inject_pointer[n]];
+        inject_pointer[n]++;
+        inject_left[n]--;
+        inject_edge[n] = dsp_edges() + 2;
+      end
     end else if (src_kind[n] == 1 && run_left[n] != 0 && samples[src_ptr[n]][46]) begin
       // a gap entry of the sample file
       src_ptr[n]++;
@@ -924,6 +942,284 @@
     end
   endtask
 
+  // COUNTER CLEARS
+  // Four counters of a lane travel as one 128-bit word, UPD_COUNT in the top
+  // bits and ERR_SUM in the bottom ones, as in the case scripts.
+  function automatic logic [15:0] counter_address(input int lane, input int index);
+    return A_UPD_COUNT + 16'(16 * lane + 4 * index);
+  endfunction
+
+  function automatic logic [31:0] counter_field(input logic [127:0] counters, input int index);
+    return counters[127 - 32 * index -: 32];
+  endfunction
+
+  function automatic string counter_text(input logic [127:0] counters);
+    return $sformatf("UPD %0d HAZ %0d SAT %0d ERR_SUM %0d", counter_field(counters, 0), counter_field(counters, 1),
+                     counter_field(counters, 2), counter_field(counters, 3));
+  endfunction
+
+  task automatic read_counters(input int lane, output logic [127:0] counters);
+    logic [31:0] value;
+    for (int i = 0; i < 4; i++) begin
+      ahb_read_ok(counter_address(lane, i), value);
+      counters[127 - 32 * i -: 32] = value;
+    end
+  endtask
+
+  // reads taken just after a clear of a running lane, held against its final counts
+  logic [31:0] after_clear_read [int];
+
+  // The counters after a clear in a run of one sample a cycle. Line k of the
+  // table is what the last k events of the run add up to, so UPD_COUNT plus
+  // HAZ_COUNT picks the line, and the other two counters must agree with it.
+  task automatic clear_check(input int lane, input bit must_meet, input int events, input int table_line);
+    logic [127:0] counters, tail_sum, longer_sum;
+    longint tail;
+    string kind;
+    read_counters(lane, counters);
+    tail = longint'(counter_field(counters, 0)) + longint'(counter_field(counters, 1));
+    if (tail > longint'(events)) begin
+      fail($sformatf("lane %0d after a clear: %s, more events than the %0d of the run", lane, counter_text(counters),
+                     events));
+      return;
+    end
+    tail_sum = script[table_line + int'(tail)];
+    if (counters !== tail_sum)
+      fail($sformatf("lane %0d after a clear: %s, expected %s for the last %0d events", lane, counter_text(counters),
+                     counter_text(tail_sum), tail));
+    if (tail < longint'(events)) begin
+      longer_sum = script[table_line + int'(tail) + 1];
+      if (counter_field(longer_sum, 1) != counter_field(tail_sum, 1)) kind = "hazard";
+      else if (counter_field(longer_sum, 2) != counter_field(tail_sum, 2)) kind = "clamped write-back";
+      else kind = "write-back";
+      $display("clear check: lane %0d counted the last %0d of %0d events, and the clear met a %s", lane, tail, events,
+               kind);
+    end else begin
+      $display("clear check: lane %0d counted all %0d events", lane, events);
+    end
+    if (must_meet && (tail == 0 || tail == longint'(events)))
+      fail($sformatf("lane %0d clear fell outside the run (%0d of %0d events after it)", lane, tail, events));
+    for (int i = 0; i < 4; i++) begin
+      int address;
+      address = int'(counter_address(lane, i));
+      if (after_clear_read.exists(address)) begin
+        if (after_clear_read[address] > counter_field(counters, i))
+          fail($sformatf("read %03h just after the clear gave %0d, above the final %0d", address,
+                         after_clear_read[address], counter_field(counters, i)));
+        after_clear_read.delete(address);
+      end
+    end
+  endtask
+
+  // Two transfers back to back. The second address phase is on the bus
+  // through the wait states of the first and is taken when the first ends.
+  task automatic ahb_pair(input logic [15:0] first_addr, input bit first_write, input logic [31:0] first_data,
+                          input logic [15:0] second_addr, input bit second_write, input logic [31:0] second_data,
+                          output logic [31:0] first_read, output int first_resp,
+                          output logic [31:0] second_read, output int second_resp);
+    int waits;
+    first_resp = R_ABORT;
+    second_resp = R_ABORT;
+    first_read = 'x;
+    second_read = 'x;
+    if ($realtime != bus_free_time) fab_tick();
+    if (judge && ahb_hreadyout !== 1'b1) fail($sformatf("hreadyout low between transfers (addr %03h)", first_addr));
+    ahb_hsel = 1'b1;
+    ahb_haddr = first_addr;
+    ahb_htrans = T_NONSEQ;
+    ahb_hwrite = first_write;
+    ahb_hsize = 3'd2;
+    fab_tick();
+    ahb_haddr = second_addr;
+    ahb_hwrite = second_write;
+    ahb_hwdata = first_data;
+    waits = 0;
+    while (ahb_hreadyout !== 1'b1) begin
+      waits++;
+      if (waits > 20000) fatal($sformatf("AHB transfer to %03h never ended", first_addr));
+      fab_tick();
+    end
+    first_read = ahb_hrdata;
+    first_resp = ahb_hresp ? R_ERROR : R_OKAY;
+    fab_tick();
+    ahb_hsel = 1'b0;
+    ahb_htrans = T_IDLE;
+    ahb_hwrite = 1'b0;
+    ahb_hwdata = second_data;
+    waits = 0;
+    while (ahb_hreadyout !== 1'b1) begin
+      waits++;
+      if (waits > 20000) fatal($sformatf("AHB transfer to %03h never ended", second_addr));
+      fab_tick();
+    end
+    second_read = ahb_hrdata;
+    second_resp = ahb_hresp ? R_ERROR : R_OKAY;
+    fab_tick();
+    ahb_hwdata = '0;
+    bus_free_time = $realtime;
+  endtask
+
+  // mode 1 compares a read with the value, mode 2 keeps it for the next clear check
+  task automatic pair_check(input logic [15:0] addr, input bit write, input int mode, input logic [31:0] value,
+                            input logic [31:0] expected);
+    if (write) return;
+    if (mode == 1 && value !== expected)
+      fail($sformatf("read %03h of a pair: got %0d expected %0d", addr, value, expected));
+    if (mode == 2) after_clear_read[int'(addr)] = value;
+  endtask
+
+  // A reset pulse released a set time after a fabric edge, then one counter
+  // access whose address phase is at fabric edge edge_index after the release.
+  task automatic first_access(input bit dsp, input bit fab, input int lane, input int index, input bit write,
+                              input int edge_index, input int phase, input bit expect_error, input bit check_value,
+                              input logic [31:0] value);
+    logic [31:0] rdata;
+    int resp, waits;
+    if ($realtime != bus_free_time) fab_tick();
+    @(posedge fab_clk);
+    #((0.3 + 0.5 * real'(phase)) * period_ns);
+    if (dsp) dsp_reset_assert();
+    if (fab) fab_reset_assert();
+    #32;
+    if (fab) fab_rst_n = 1'b1;
+    if (dsp) dsp_reset_release();
+    repeat (edge_index - 1) @(posedge fab_clk);
+    #(fab_quarter);
+    bus_free_time = $realtime;
+    ahb_xfer(counter_address(lane, index), write, value, 3'd2, T_NONSEQ, rdata, resp, waits);
+    if (resp != (expect_error ? R_ERROR : R_OKAY))
+      fail($sformatf("%s %03h at fabric edge %0d after the %s reset: response %0d, expected %0d",
+                     write ? "clear" : "read", counter_address(lane, index), edge_index,
+                     dsp && fab ? "DSP and fabric" : (dsp ? "DSP" : "fabric"), resp, expect_error));
+    else if (!write && check_value && resp == R_OKAY && rdata !== value)
+      fail($sformatf("read %03h at fabric edge %0d after the reset: got %0d expected %0d",
+                     counter_address(lane, index), edge_index, rdata, value));
+  endtask
+
+  // CLEAR SWEEP
+  // A clear of lane_a meets the reset at every nanosecond of its transfer.
+  // Lanes a and b adapt for a while before each attempt, when their tables
+  // are complete, so that their counters hold values a clear can be told
+  // from. Lane b gets a counter access in the first cycle after the reset.
+  task automatic fill_counters(input int lane_a, input int lane_b, output logic [127:0] counters_a,
+                               output logic [127:0] counters_b);
+    logic [31:0] status;
+    ahb_read_ok(A_TBL_STATUS, status);
+    if (status[lane_a] && status[lane_b]) begin
+      ahb_write(A_LANE_CTL + 16'(4 * lane_a), 32'h1);
+      ahb_write(A_LANE_CTL + 16'(4 * lane_b), 32'h1);
+      background[lane_a] = 1'b1;
+      background[lane_b] = 1'b1;
+      dsp_wait(40);
+      ahb_write(A_LANE_CTL + 16'(4 * lane_a), 32'h0);
+      ahb_write(A_LANE_CTL + 16'(4 * lane_b), 32'h0);
+      poll_status(20000);
+      background[lane_a] = 1'b0;
+      background[lane_b] = 1'b0;
+      dsp_wait(24);
+    end
+    read_counters(lane_a, counters_a);
+    read_counters(lane_b, counters_b);
+  endtask
+
+  task automatic clear_sweep(input bit dsp, input bit fab, input int lane_a, input int lane_b);
+    logic [127:0] before_a, before_b, after_a, after_b, expect_b;
+    logic [31:0] rdata, value;
+    int span, resp, first_resp, tries, waits, acted, dropped, filled;
+    longint release_edge;
+    real t0;
+    fill_counters(lane_a, lane_b, before_a, before_b);
+    t0 = $realtime;
+    ahb_write(counter_address(lane_a, 0), 32'h0);
+    span = int'($realtime - t0) + 2;
+    $display("clear sweep: a clear lasts %0d ns", span);
+    acted = 0;
+    dropped = 0;
+    filled = 0;
+    for (int offset = 0; offset <= span; offset++) begin
+      fill_counters(lane_a, lane_b, before_a, before_b);
+      if (before_a != '0) filled++;
+      vce_probe_pkg::clear_edge[lane_a] = -1;
+      fork
+        ahb_xfer(counter_address(lane_a, offset % 4), 1'b1, bench_random(), 3'd2, T_NONSEQ, rdata, resp, waits);
+        begin
+          @(posedge fab_clk);
+          #(2.0 * fab_half + real'(offset) + 0.3);
+          if (dsp) dsp_reset_assert();
+          if (fab) fab_reset_assert();
+          #32;
+          if (fab) fab_rst_n = 1'b1;
+          if (dsp) dsp_reset_release();
+          release_edge = dsp_edges();
+        end
+      join
+
+      if (!dsp) begin
+        // the fabric synchronizer releases after the fourth edge, so the access is taken at the fifth
+        repeat (3) @(posedge fab_clk);
+        if (offset % 2 == 0) begin
+          ahb_write(counter_address(lane_b, 3), 32'hFFFF_FFFF);
+          expect_b = '0;
+        end else begin
+          ahb_read_ok(counter_address(lane_b, 0), value);
+          if (value != counter_field(before_b, 0))
+            fail($sformatf("UPD_COUNT[%0d] read in the first cycle after a fabric reset: %0d, expected %0d", lane_b,
+                           value, counter_field(before_b, 0)));
+          expect_b = before_b;
+        end
+        if (resp == R_ERROR) fail($sformatf("clear of lane %0d ended with ERROR at a fabric reset", lane_a));
+        read_counters(lane_a, after_a);
+        if (after_a == '0) begin
+          acted++;
+        end else if (after_a == before_a) begin
+          dropped++;
+          if (resp == R_OKAY) fail($sformatf("clear of lane %0d ended OKAY and cleared nothing", lane_a));
+        end else begin
+          fail($sformatf("lane %0d after a clear met a fabric reset: %s, from %s, neither all cleared nor none", lane_a,
+                         counter_text(after_a), counter_text(before_a)));
+        end
+        if (vce_probe_pkg::present) begin
+          if ((after_a == '0) != (vce_probe_pkg::clear_edge[lane_a] >= 0))
+            fail($sformatf("lane %0d counters %s, clear edge %0d", lane_a, counter_text(after_a),
+                           vce_probe_pkg::clear_edge[lane_a]));
+          if (vce_probe_pkg::clear_edge[lane_a] > release_edge)
+            fail($sformatf("clear of lane %0d acted at edge %0d, after the fabric reset ended at edge %0d", lane_a,
+                           vce_probe_pkg::clear_edge[lane_a], release_edge));
+        end
+        dsp_wait(64);
+        ahb_read_ok(counter_address(lane_a, 3), value);
+        if (value != counter_field(after_a, 3))
+          fail($sformatf("ERR_SUM[%0d] went from %0d to %0d with the lane stopped", lane_a, counter_field(after_a, 3),
+                         value));
+        read_counters(lane_b, after_b);
+        if (after_b !== expect_b)
+          fail($sformatf("lane %0d after its first access: %s, expected %s", lane_b, counter_text(after_b),
+                         counter_text(expect_b)));
+      end else begin
+        // a clear of lane b from the first cycle after the release, repeated while the DSP side is in reset
+        if (fab) repeat (3) @(posedge fab_clk);
+        tries = 0;
+        do begin
+          ahb_xfer(counter_address(lane_b, tries % 4), 1'b1, 32'h0, 3'd2, T_NONSEQ, rdata, first_resp, waits);
+          tries++;
+          if (tries > 64) fatal("counter clear still ends with ERROR 64 accesses after a DSP reset");
+        end while (first_resp == R_ERROR);
+        if (first_resp != R_OKAY) fail("counter clear after a DSP reset was aborted");
+        if (!fab && resp == R_ABORT) fail($sformatf("clear of lane %0d aborted by a DSP reset", lane_a));
+        if (resp == R_OKAY) acted++;
+        else dropped++;
+        read_counters(lane_a, after_a);
+        read_counters(lane_b, after_b);
+        if (after_a != '0 || after_b != '0)
+          fail($sformatf("counters after a DSP reset: lane %0d %s, lane %0d %s", lane_a, counter_text(after_a), lane_b,
+                         counter_text(after_b)));
+      end
+    end
+    $display("clear sweep: %0d clears ended OKAY or acted, %0d ended otherwise or were dropped, %0d met full counters",
+             acted, dropped, filled);
+    if (acted == 0 || dropped == 0) fail("the clear sweep did not reach both outcomes");
+  endtask
+
   // PROBE RUNS
   // A sample registered at the lane's port at edge A writes back at A + 9.
   localparam int PORT_TO_WRITEBACK = 9;
@@ -937,6 +1233,7 @@
     if (writeback - PORT_TO_WRITEBACK <= dsp_edges() + 1)
       fatal($sformatf("lane %0d: write-back edge %0d is already too close", lane, writeback));
     inject_entry[lane] = entry;
+    inject_left[lane] = 0;
     inject_edge[lane] = writeback - PORT_TO_WRITEBACK;
   endtask
 
@@ -1040,6 +1337,94 @@
     end
   endtask
 
+  // EXACT CLEARS
+  // The probe reports the edge at which all four counters of a lane fall to
+  // zero and the edge at which each update pulse is counted. A clear written
+  // a fixed number of fabric cycles after a fabric edge acts a fixed number
+  // of edges later, so a sample can be placed to be counted at that edge or
+  // next to it.
+  localparam int CLEAR_WAIT = 16;
+  int clear_latency = -1;    // fabric edge to the edge at which the clear acts
+  int count_latency = -1;    // port edge of a sample to the edge at which it is counted
+
+  task automatic timed_clear(input int lane, input int index, input logic [31:0] data);
+    repeat (CLEAR_WAIT) fab_tick();
+    ahb_write(counter_address(lane, index), data);
+  endtask
+
+  task automatic deposit_all(input int lane, input logic [31:0] base);
+    for (int i = 0; i < 4; i++) deposit(lane, i, (base == '1) ? base : base - 32'(i));
+  endtask
+
+  task automatic clear_calibrate(input int lane, input int pointer);
+    longint port_edge, start_edge;
+    need_probe("CLEAR_CAL");
+    vce_probe_pkg::count_edge[lane] = -1;
+    port_edge = dsp_edges() + 4;
+    inject_entry[lane] = samples[pointer];
+    inject_left[lane] = 0;
+    inject_edge[lane] = port_edge;
+    dsp_wait(40);
+    if (vce_probe_pkg::count_edge[lane] < 0) fatal($sformatf("lane %0d gave no update pulse for a sample", lane));
+    count_latency = int'(vce_probe_pkg::count_edge[lane] - port_edge);
+    deposit_all(lane, 32'd1000);
+    vce_probe_pkg::clear_edge[lane] = -1;
+    fab_tick();
+    start_edge = dsp_edges();
+    timed_clear(lane, 0, 32'h0);
+    dsp_wait(8);
+    if (vce_probe_pkg::clear_edge[lane] < 0) fatal($sformatf("a clear of lane %0d left its counters", lane));
+    clear_latency = int'(vce_probe_pkg::clear_edge[lane] - start_edge);
+    $display("clear calibration: lane %0d counts a sample %0d edges after its port edge, a clear acts %0d edges after its reference edge",
+             lane, count_latency, clear_latency);
+  endtask
+
+  // The last of count sample entries is counted offset edges after the clear.
+  task automatic clear_meet(input int lane, input int index, input int offset, input int count, input int pointer,
+                            input logic [31:0] base, input logic [31:0] data, input logic [127:0] expected);
+    longint start_edge, clear_target, count_target, first_port;
+    logic [127:0] counters;
+    string kind;
+    need_probe("CLEAR_MEET");
+    if (clear_latency < 0) fatal("CLEAR_MEET before CLEAR_CAL");
+    deposit_all(lane, base);
+    vce_probe_pkg::clear_edge[lane] = -1;
+    vce_probe_pkg::count_edge[lane] = -1;
+    fab_tick();
+    start_edge = dsp_edges();
+    clear_target = start_edge + longint'(clear_latency);
+    count_target = clear_target + longint'(offset);
+    if (count > 0) begin
+      first_port = count_target - longint'(count_latency) - longint'(count - 1);
+      if (first_port <= dsp_edges() + 1) fatal($sformatf("lane %0d: port edge %0d is already too close", lane, first_port));
+      inject_entry[lane] = samples[pointer];
+      inject_pointer[lane] = pointer + 1;
+      inject_left[lane] = count - 1;
+      inject_edge[lane] = first_port;
+    end
+    timed_clear(lane, index, data);
+    dsp_wait(40);
+    if (vce_probe_pkg::clear_edge[lane] != clear_target)
+      fail($sformatf("clear of lane %0d acted at edge %0d, expected %0d", lane, vce_probe_pkg::clear_edge[lane],
+                     clear_target));
+    if (count > 0) begin
+      kind = (vce_probe_pkg::count_kind[lane] == 1) ? "hazard" :
+             ((vce_probe_pkg::count_kind[lane] == 2) ? "clamped write-back" : "write-back");
+      if (vce_probe_pkg::count_edge[lane] != count_target)
+        fail($sformatf("lane %0d: the %s was counted at edge %0d, intended %0d", lane, kind,
+                       vce_probe_pkg::count_edge[lane], count_target));
+      else
+        $display("clear meet: lane %0d, counters from %0d, a %s counted at edge %0d, %0d from the clear", lane, base,
+                 kind, count_target, offset);
+    end else begin
+      $display("clear meet: lane %0d, counters from %0d, no event", lane, base);
+    end
+    read_counters(lane, counters);
+    if (counters !== expected)
+      fail($sformatf("lane %0d after a clear at offset %0d: %s, expected %s", lane, offset, counter_text(counters),
+                     counter_text(expected)));
+  endtask
+
   // SCRIPT
   task automatic run_script();
     logic [127:0] line;
@@ -1181,6 +1566,8 @@
               fail($sformatf("read %03h rose by %0d, the first time by %0d", d[15:0], value - step_base[d],
                              step_size[d]));
             step_base[d] = value;
+          end else if (resp == R_OKAY && c[4]) begin
+            if (value > e[31:0]) fail($sformatf("read %03h: %0d, expected at most %0d", d[15:0], value, e[31:0]));
           end else if (resp == R_OKAY && (value & e[63:32]) !== (e[31:0] & e[63:32]))
             fail($sformatf("read %03h: got %08h expected %08h mask %08h", d[15:0], value, e[31:0], e[63:32]));
         end
@@ -1249,6 +1636,33 @@
 
         OP_DEPOSIT: deposit(a, b, d);
 
+        OP_CLEAR_CHECK: begin
+          clear_check(a, b[0], int'(d), pc);
+          pc += int'(d) + 1;
+        end
+
+        OP_PAIR: begin
+          logic [31:0] first_read, second_read;
+          int first_resp, second_resp;
+          ahb_pair(d[15:0], a[0], e[31:0], d[31:16], a[1], e[63:32], first_read, first_resp, second_read, second_resp);
+          if (first_resp != R_OKAY || second_resp != R_OKAY)
+            fail($sformatf("pair %03h, %03h: responses %0d and %0d", d[15:0], d[31:16], first_resp, second_resp));
+          pair_check(d[15:0], a[0], int'(b), first_read, e[31:0]);
+          pair_check(d[31:16], a[1], int'(c), second_read, e[63:32]);
+        end
+
+        OP_FIRST: first_access(a[0], a[1], int'(b), int'(e[33:32]), c[0], int'(d[7:0]), int'(d[15:8]), c[1], c[2],
+                               e[31:0]);
+
+        OP_CLEAR_SWEEP: clear_sweep(a[0], a[1], int'(b), int'(c));
+
+        OP_CLEAR_CAL: clear_calibrate(int'(a), int'(d));
+
+        OP_CLEAR_MEET: begin
+          clear_meet(int'(a[1:0]), int'(a[5:4]), int'($signed(b)), int'(c), int'(d), e[31:0], e[63:32], script[pc]);
+          pc++;
+        end
+
         default: fatal($sformatf("unknown script op %02h at line %0d", op, pc - 1));
       endcase
     end
@@ -1298,9 +1712,12 @@
       hold_pending[n] = 1'b0;
       src_loop[n] = 0;
       inject_edge[n] = -1;
+      inject_left[n] = 0;
     end
 
-    case_dir = {"tests/cases/", test_name, "/"};
+    // A run from another folder (the changed design's sign-off) names its cases.
+    if ($value$plusargs("cases=%s", case_root) == 0) case_root = "tests/cases";
+    case_dir = {case_root, "/", test_name, "/"};
     $readmemh({case_dir, "script.hex"}, script);
     $readmemh({case_dir, "samples.hex"}, samples);
     $readmemh({case_dir, "tables.hex"}, tables);
