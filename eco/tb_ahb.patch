Runs for the register slave after a fabric reset and for STATUS[1]. fab_first
holds fab_rst_n low for 32 ns, releases it 0.8 or 1.3 ns after a fab_clk edge,
and places one transfer at each of the first six edges after the release (an
ID read, a LANE_CTL[2] write that is read back later, or a TBL_STATUS read).
Transfers at the first four edges must end with the two-cycle ERROR response
and change nothing, and those at the fifth and sixth must end OKAY with the
right value or effect. hreadyout must stay high on the idle bus while the
reset is held. ctl_status puts a STATUS read right behind a LANE_CTL write
with no wait state and expects bit 1 set, and expects 0 behind a KLD_DATA
write. The ahb case runs both sets of checks as well, because signoff's bench
runs ahb but not the new entries of tb/plusargs.txt.
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,7 +19,7 @@
           FIGURE=0x11, RESET=0x12, BEATS=0x13, SWEEP=0x14, STREAM_COUNT=0x15, MARK=0x16,
           CHECK_SHADOW=0x17, RUN_WAIT=0x18, RELEASE=0x19, COLLIDE=0x1A, DEPOSIT=0x1B,
           CLEAR_CHECK=0x1C, PAIR=0x1D, FIRST=0x1E, CLEAR_SWEEP=0x1F, CLEAR_CAL=0x20, CLEAR_MEET=0x21,
-          HEADER=0xF0)
+          FAB_FIRST=0x22, STATUS_PAIR=0x23, HEADER=0xF0)
 
 A_ID, A_CONFIG, A_STATUS = 0x000, 0x004, 0x008
 A_LANE_CTL, A_KLD_DATA_LO, A_KLD_DATA_HI, A_KLD_CMD = 0x010, 0x020, 0x024, 0x028
@@ -310,6 +310,38 @@
         if clear and not error:
             self.lane(lane).clear()
 
+    def fab_first(self, addr, edge, phase, write=False, data=0, expect=0):
+        """A fabric reset pulse, then one transfer with its address phase at fabric edge edge after the release.
+
+        The release falls 0.3 + 0.5 * phase ns after a fabric edge. The register
+        slave leaves reset at the fourth edge, so a transfer up to it ends with
+        ERROR and changes nothing. expect is the read value, or for a write
+        the value that it leaves in the register.
+        """
+        error = edge <= 4
+        self.reset(fab=True, mode=3)
+        self.op("FAB_FIRST", int(write) | (2 if error else 0), edge, phase, addr, (expect << 32) | data)
+        if write and not error:
+            self.control_written(addr, data)
+
+    def status_pair(self, addr, data):
+        """A write with no command in flight, and a read of STATUS right behind it on the bus.
+
+        The command of a LANE_CTL write is in flight from the write's last
+        data-phase cycle, so the read sees STATUS[1] set.
+        """
+        landing = A_LANE_CTL <= addr < A_LANE_CTL + 16
+        self.op("STATUS_PAIR", d=addr, e=((2 if landing else 0) << 32) | data)
+        self.control_written(addr, data)
+
+    def control_written(self, addr, data):
+        if A_LANE_CTL <= addr < A_LANE_CTL + 16:
+            lane = (addr - A_LANE_CTL) // 4
+            if self.adapt[lane] and not data & 1:
+                self.idle(8, [lane])
+            self.adapt[lane] = data & 1
+            self.step[lane] = data >> 4 & 15
+
     def clear_sweep(self, lane_a, lane_b, dsp=False, fab=False):
         """A clear of lane_a met by the reset in every cycle. Both lanes adapt at step 0 in between."""
         for n in (lane_a, lane_b):
@@ -1394,6 +1426,9 @@
     c.release_probe(4)
     c.settle(8)
     c.read(A_STATUS, 0)
+    # the register slave after a fabric reset, and STATUS behind a LANE_CTL write
+    status_pairs(c)
+    fab_first_trials(c)
     return c
 
 
@@ -1533,6 +1568,49 @@
     return c
 
 
+def fab_first_trials(c):
+    """ID, LANE_CTL[2] and TBL_STATUS at each of the first six fabric edges after a fabric reset."""
+    c.wait_complete(0xF)
+    c.settle(16)
+    c.read(A_TBL_STATUS, 0xF, 0xFF)
+    for phase in (1, 2):
+        for edge in range(1, 7):
+            c.fab_first(A_ID, edge, phase, expect=ID_VALUE)
+            c.fab_first(A_LANE_CTL + 8, edge, phase, write=True, data=0x50, expect=0x50)
+            c.fab_first(A_TBL_STATUS, edge, phase, expect=0xF)
+    c.settle(16)
+    c.read(A_LANE_CTL + 8, 0)
+
+
+def status_pairs(c):
+    """STATUS read right behind a write, for each LANE_CTL and for the two KLD_DATA registers."""
+    c.settle(16)
+    c.status_pair(A_LANE_CTL, 0x1)
+    c.status_pair(A_LANE_CTL + 4, 0x30)
+    c.status_pair(A_LANE_CTL + 8, 0x71)
+    c.status_pair(A_LANE_CTL + 12, 0xF0)
+    c.status_pair(A_KLD_DATA_LO, 0x1234_5678)
+    c.status_pair(A_KLD_DATA_HI, 0x2)
+    for n in range(4):
+        c.ctl(n, 0, 0)
+    c.settle(24)
+    c.read(A_STATUS, 0)
+
+
+def case_fab_first():
+    c = Case("fab_first")
+    for n in range(4):
+        c.load_block(n, 0, 4, seed=0x6000 + n, shift=2)
+    fab_first_trials(c)
+    return c
+
+
+def case_ctl_status():
+    c = Case("ctl_status")
+    status_pairs(c)
+    return c
+
+
 CASES = {
     "workload": case_workload,
     "rst_dsp": lambda: case_reset("rst_dsp", "dsp"),
@@ -1548,6 +1626,8 @@
     "collide": case_collide,
     "saturate": case_saturate,
     "clear_meet": case_clear_meet,
+    "fab_first": case_fab_first,
+    "ctl_status": case_ctl_status,
 }
 
 
diff -ruN a/tb/plusargs.txt b/tb/plusargs.txt
--- a/tb/plusargs.txt
+++ b/tb/plusargs.txt
@@ -16,3 +16,5 @@
 +test=rst_dsp +probe +verilator+rand+reset+2 +verilator+seed+16 +verilator+quiet
 +test=rst_fab +probe +verilator+rand+reset+2 +verilator+seed+17 +verilator+quiet
 +test=rst_both +probe +seed=18 +verilator+rand+reset+2 +verilator+seed+18 +verilator+quiet
++test=fab_first +verilator+rand+reset+2 +verilator+seed+19 +verilator+quiet
++test=ctl_status +verilator+rand+reset+2 +verilator+seed+20 +verilator+quiet
diff -ruN a/tb/vce_top_tb.sv b/tb/vce_top_tb.sv
--- a/tb/vce_top_tb.sv
+++ b/tb/vce_top_tb.sv
@@ -59,6 +59,8 @@
   localparam logic [7:0] OP_CLEAR_SWEEP  = 8'h1F;
   localparam logic [7:0] OP_CLEAR_CAL    = 8'h20;
   localparam logic [7:0] OP_CLEAR_MEET   = 8'h21;
+  localparam logic [7:0] OP_FAB_FIRST    = 8'h22;
+  localparam logic [7:0] OP_STATUS_PAIR  = 8'h23;
   localparam logic [7:0] OP_HEADER       = 8'hF0;
 
   // REGISTER MAP
@@ -1096,6 +1098,84 @@
                      counter_address(lane, index), edge_index, rdata, value));
   endtask
 
+  // FIRST TRANSFERS AFTER A FABRIC RESET
+  // A fabric reset pulse released a set time after a fabric edge, then one
+  // transfer whose address phase is at fabric edge edge_index after the
+  // release. A write is read back, and must have landed if it ended OKAY
+  // and only then. Four idle cycles follow the transfer, since an ERROR at
+  // the first edge ends while the slave is still in reset.
+  task automatic fab_first(input logic [15:0] addr, input bit write, input logic [31:0] data, input int edge_index,
+                           input int phase, input bit expect_error, input logic [31:0] expected);
+    logic [31:0] rdata, value;
+    int resp, waits;
+    string what, outcome;
+    real release_ns;
+    release_ns = (0.3 + 0.5 * real'(phase)) * period_ns;
+    what = $sformatf("read %03h at fabric edge %0d after the fabric reset", addr, edge_index);
+    if (write) what = $sformatf("write %03h at fabric edge %0d after the fabric reset", addr, edge_index);
+    poll_status(20000);
+    @(posedge fab_clk);
+    #(release_ns);
+    fab_reset_assert();
+
+    // idle bus in reset
+    for (int ns = 0; ns < 32; ns++) begin
+      #1;
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+        fail($sformatf("hreadyout %b hresp %b on the idle bus in a fabric reset", ahb_hreadyout, ahb_hresp));
+    end
+    fab_rst_n = 1'b1;
+
+    repeat (edge_index - 1) @(posedge fab_clk);
+    #(fab_quarter);
+    bus_free_time = $realtime;
+    ahb_xfer(addr, write, data, 3'd2, T_NONSEQ, rdata, resp, waits);
+    if (resp != (expect_error ? R_ERROR : R_OKAY))
+      fail($sformatf("%s: response %0d, expected %0d", what, resp, expect_error));
+    else if (resp == R_ERROR && waits != 1)
+      fail($sformatf("%s: ERROR response of %0d cycles, expected 2", what, waits + 1));
+    else if (resp == R_OKAY && dsp_side(addr) && waits == 0)
+      fail($sformatf("%s: ended OKAY with no wait state", what));
+    else if (resp == R_OKAY && !dsp_side(addr) && !write && waits != 0)
+      fail($sformatf("%s: %0d wait states", what, waits));
+    else if (resp == R_OKAY && !write && rdata !== expected)
+      fail($sformatf("%s: got %08h expected %08h", what, rdata, expected));
+    outcome = "OKAY";
+    if (resp == R_ERROR) outcome = "with ERROR";
+    if (resp == R_ABORT) outcome = "aborted";
+    $display("fabric reset released %0.1f ns after an edge: %s ended %s, %0d-cycle data phase", release_ns, what,
+             outcome, waits + 1);
+
+    repeat (4) fab_tick();
+    if (write) begin
+      ahb_read_ok(addr, value);
+      if (value !== ((resp == R_OKAY) ? expected : 32'd0))
+        fail($sformatf("%s ended %s and reads back %08h", what, outcome, value));
+    end
+  endtask
+
+  // A write with no command in flight, then a read of STATUS whose address
+  // phase is at the edge that ends the write's data phase.
+  task automatic status_pair(input logic [15:0] addr, input logic [31:0] data, input logic [31:0] expected);
+    logic [31:0] write_read, status;
+    int write_resp, status_resp;
+    longint start;
+    poll_status(20000);
+    repeat (2) fab_tick();
+    bus_free_time = $realtime;
+    start = fab_edges();
+    ahb_pair(addr, 1'b1, data, A_STATUS, 1'b0, '0, write_read, write_resp, status, status_resp);
+    if (write_resp != R_OKAY || status_resp != R_OKAY)
+      fail($sformatf("write %03h, then STATUS: responses %0d and %0d", addr, write_resp, status_resp));
+    else if (fab_edges() - start != 3)
+      fail($sformatf("write %03h, then STATUS: %0d wait states", addr, fab_edges() - start - 3));
+    else if (status !== expected)
+      fail($sformatf("STATUS right behind a write of %08h to %03h: got %08h expected %08h", data, addr, status,
+                     expected));
+    if (addr == A_KLD_DATA_LO && write_resp == R_OKAY) kld_lo_cache = data;
+    if (addr == A_KLD_DATA_HI && write_resp == R_OKAY) kld_hi_cache = data;
+  endtask
+
   // CLEAR SWEEP
   // A clear of lane_a meets the reset at every nanosecond of its transfer.
   // Lanes a and b adapt for a while before each attempt, when their tables
@@ -1663,6 +1743,10 @@
           pc++;
         end
 
+        OP_FAB_FIRST: fab_first(d[15:0], a[0], e[31:0], int'(b), int'(c), a[1], e[63:32]);
+
+        OP_STATUS_PAIR: status_pair(d[15:0], e[31:0], e[63:32]);
+
         default: fatal($sformatf("unknown script op %02h at line %0d", op, pc - 1));
       endcase
     end
