diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,13 +18,14 @@
           STREAM=0x0B, STREAM_WAIT=0x0C, READY=0x0D, READ=0x0E, WRITE=0x0F, XFER=0x10,
           FIGURE=0x11, RESET=0x12, BEATS=0x13, SWEEP=0x14, STREAM_COUNT=0x15, MARK=0x16,
           CHECK_SHADOW=0x17, RUN_WAIT=0x18, RELEASE=0x19, COLLIDE=0x1A, DEPOSIT=0x1B,
+          CLEAR_CHECK=0x1C, PAIR=0x1D, FIRST=0x1E, CLEAR_SWEEP=0x1F, CLEAR_CAL=0x20, CLEAR_MEET=0x21,
           HEADER=0xF0)
 
 A_ID, A_CONFIG, A_STATUS = 0x000, 0x004, 0x008
 A_LANE_CTL, A_KLD_DATA_LO, A_KLD_DATA_HI, A_KLD_CMD = 0x010, 0x020, 0x024, 0x028
 A_XP_CMD, A_XP_STATUS, A_XP_DATA_LO, A_XP_DATA_HI = 0x030, 0x034, 0x038, 0x03C
 A_TBL_CTL, A_TBL_STATUS, A_UPD_COUNT = 0x040, 0x044, 0x100
-ID_VALUE = 0x5643_4501
+ID_VALUE = 0x5643_4502
 T_IDLE, T_BUSY, T_NONSEQ, T_SEQ = 0, 1, 2, 3
 ALL = 0xFFFFFFFF
 GAP = 1 << 46          # sample file entry for a cycle without a sample
@@ -43,6 +44,7 @@
         self.complete = [False] * 4
         self.sources = [None] * 4
         self.crafted = [None] * 4
+        self.events = [[] for _ in range(4)]
         self.op("HEADER", d=self.top.num_coeffs, e=int(random_start))
 
     def op(self, name, a=0, b=0, c=0, d=0, e=0):
@@ -143,6 +145,7 @@
                 pointer += count
         for n in lanes:
             lane = self.lane(n)
+            self.events[n] = []
             for _ in range(count):
                 if self.crafted[n]:
                     entry = self.crafted[n](lane, self.step[n])
@@ -154,7 +157,7 @@
                     self.samples.append(((phase & 63) << 40) | ((sample & 0xFF) << 32) | symbols)
                 else:
                     sample, phase, symbols = self.sources[n].next()
-                lane.admit(sample, phase, symbols, self.step[n])
+                self.events[n].append(lane.admit(sample, phase, symbols, self.step[n]))
         flags = int(bool(stream_mask)) | (0 if wait else 2)
         self.op("RUN", mask, flags, stream_mask, count)
 
@@ -183,6 +186,9 @@
     def read_at_least(self, addr, minimum):
         self.op("READ", c=4, d=addr, e=minimum)
 
+    def read_at_most(self, addr, maximum):
+        self.op("READ", c=16, d=addr, e=maximum)
+
     def read_rising(self, addr, final):
         self.op("READ", c=2, d=addr, e=final)
 
@@ -252,6 +258,100 @@
         for offset, value in zip((0, 4, 8, 12), self.lane(lane).counters()):
             self.read(base + offset, value)
 
+    # COUNTER CLEARS
+    def clear(self, lane, index=0, data=0):
+        """A clear of a lane whose counters are known, stopped or not yet counting."""
+        self.write(counter_address(lane, index), data)
+        self.lane(lane).clear()
+
+    def clear_in_run(self, lane, index=0, data=0):
+        """A clear written while the lane runs. Its counters are known again after clear_check."""
+        self.write(counter_address(lane, index), data)
+        forget_counters(self.lane(lane))
+
+    def clear_check(self, lane, must_meet=True):
+        """The counters after a clear_in_run, against the tails of the last run."""
+        table = m.counts_after_clear(self.events[lane])
+        self.op("CLEAR_CHECK", lane, int(must_meet), d=len(table) - 1)
+        self.lines.extend(counter_line(counts) for counts in table)
+        # stopped lanes are cleared again, so that later reads are exact
+        self.clear(lane, 2, 0x5A5A_5A5A)
+
+    def pair(self, first, second, running=False):
+        """Two counter transfers back to back, each ("clear", lane, index, data) or ("read", lane, index, mode).
+
+        The second address phase waits on the bus while the first is
+        answered. Mode 1 compares a read with the model, 2 holds it for the
+        lane's next clear_check, and 0 takes any value.
+        """
+        fields = []
+        for kind, lane, index, value in (first, second):
+            if kind == "clear":
+                fields.append((counter_address(lane, index), 1, value & ALL, 0))
+                if running:
+                    forget_counters(self.lane(lane))
+                else:
+                    self.lane(lane).clear()
+            else:
+                expected = self.lane(lane).counters()[index] if value == 1 else 0
+                fields.append((counter_address(lane, index), 0, expected, value))
+        (addr1, write1, value1, mode1), (addr2, write2, value2, mode2) = fields
+        self.op("PAIR", write1 | (write2 << 1), mode1, mode2, addr1 | (addr2 << 16), value1 | (value2 << 32))
+
+    def first_access(self, lane, dsp=False, fab=False, clear=False, index=0, edge=5, error=False, phase=0):
+        """A reset pulse, then a counter access with its address phase at fabric edge edge after the release.
+
+        The release falls 0.3 + 0.5 * phase ns after a fabric edge.
+        """
+        self.reset(dsp=dsp, fab=fab, mode=3)
+        value = 0 if clear else self.lane(lane).counters()[index]
+        flags = int(clear) | (2 if error else 0) | (0 if clear else 4)
+        self.op("FIRST", int(dsp) | (2 if fab else 0), lane, flags, edge | (phase << 8), (index << 32) | value)
+        if clear and not error:
+            self.lane(lane).clear()
+
+    def clear_sweep(self, lane_a, lane_b, dsp=False, fab=False):
+        """A clear of lane_a met by the reset in every cycle. Both lanes adapt at step 0 in between."""
+        for n in (lane_a, lane_b):
+            self.source_generator(n, seed=0x5100 + n, base=0, random_phase=True, mask=3)
+        self.op("CLEAR_SWEEP", int(dsp) | (2 if fab else 0), lane_a, lane_b)
+        for n in (lane_a, lane_b):
+            forget_counters(self.lane(n))
+            self.lane(n).words = [[None] * self.num_slices for _ in range(m.NUM_PHASES)]
+        self.reset(dsp=dsp, fab=fab, mode=3)
+
+    def clear_calibrate(self, lane, entry):
+        """Probe build: latencies of a clear and of the count of a sample that changes nothing."""
+        pointer = len(self.samples)
+        self.samples.append(sample_entry(*entry))
+        model = self.lane(lane)
+        model.end_window()
+        model.admit(*entry, self.step[lane])
+        model.end_window()
+        model.clear()
+        self.op("CLEAR_CAL", lane, d=pointer)
+
+    def clear_meet(self, lane, offset, entries, base, index=0, data=0):
+        """Probe build: entries (None for a gap) placed so that the last one is counted offset edges after a clear."""
+        pointer = len(self.samples)
+        model = self.lane(lane)
+        model.end_window()
+        result = None
+        for entry in entries:
+            if entry is None:
+                self.samples.append(GAP)
+                model.skip_cycle()
+            else:
+                self.samples.append(sample_entry(*entry))
+                result = model.admit(*entry, self.step[lane])
+        model.end_window()
+        model.clear()
+        if entries and offset > 0:
+            model.count(*result)
+        self.op("CLEAR_MEET", lane | (index << 4), offset, len(entries), pointer, (data << 32) | base)
+        self.lines.append(counter_line(model.counters()))
+        return result
+
     def table(self, lane):
         self.tables.extend(self.lane(lane).table_beats())
         return len(self.tables) // 512 - 1
@@ -268,7 +368,9 @@
         self.op("READY", lane, mode, density, limit)
 
     def reset(self, dsp=False, fab=False, mode=0):
-        self.op("RESET", int(dsp) | (2 if fab else 0), mode)
+        """mode 0 a pulse, 1 assert, 2 release, 3 the model only, for ops that pulse the reset themselves."""
+        if mode != 3:
+            self.op("RESET", int(dsp) | (2 if fab else 0), mode)
         if dsp and mode != 2:
             self.top.reset_dsp()
             self.complete = [False] * 4
@@ -285,6 +387,21 @@
         write_hex(folder / "tables.hex", self.tables or [0], 16)
 
 
+def counter_address(lane, index):
+    return A_UPD_COUNT + 16 * lane + 4 * index
+
+
+def counter_line(counts):
+    """Four counters as one script line, UPD_COUNT in the top bits."""
+    upd, haz, sat, err_sum = counts
+    return (upd << 96) | (haz << 64) | (sat << 32) | err_sum
+
+
+def forget_counters(lane):
+    # None until the next clear, so a read of them fails in the generator
+    lane.upd_count = lane.haz_count = lane.sat_count = lane.err_sum = None
+
+
 def sample_entry(sample, phase, symbols):
     return ((phase & 63) << 40) | ((sample & 0xFF) << 32) | symbols
 
@@ -319,6 +436,32 @@
     raise RuntimeError(f"no moving sample for phase {phase} at step {step}")
 
 
+def error_sample(rng, lane, phase, error, step):
+    """A sample whose err is error, with no clamped coefficient."""
+    kernel = lane.kernel(phase)
+    for _ in range(4000):
+        symbols = rng.getrandbits(32)
+        acc = m.predict(kernel, symbols, lane.num_coeffs)
+        sample = ((acc + 128) >> 8) + error
+        if -128 <= sample <= 127:
+            _, err, saturated = m.update(kernel, sample, symbols, step, lane.num_coeffs)
+            if err == error and not saturated:
+                return sample, phase, symbols
+    raise RuntimeError(f"no sample with err {error} for phase {phase}")
+
+
+def clamping_sample(rng, lane, phase, step):
+    """A sample whose write-back clamps a coefficient."""
+    kernel = lane.kernel(phase)
+    for _ in range(4000):
+        symbols = rng.getrandbits(32)
+        sample = rng.choice((-128, 127))
+        _, err, saturated = m.update(kernel, sample, symbols, step, lane.num_coeffs)
+        if saturated:
+            return sample, phase, symbols
+    raise RuntimeError(f"no clamping sample for phase {phase}")
+
+
 def kld_command(lane, phase, slice_index):
     return lane | (phase << 8) | (slice_index << 16)
 
@@ -525,6 +668,8 @@
     c.wait_complete(0xF)
     c.settle(32)
     c.op("SWEEP", 2 if domain == "fab" else 1)
+    # the sweep's load beats to lane 3 are known to the bench alone
+    c.lane(3).words = [[None] * c.num_slices for _ in range(m.NUM_PHASES)]
     c.wait_complete(0xF)
     c.wait(300)
     for n in (1, 3):
@@ -542,9 +687,51 @@
     c.stream(1)
     c.stream(3)
     c.stream_wait(0xA)
+
+    # counter accesses in the first cycle after the reset
+    fill_counters(c, (1, 2), seed=0x5300)
+    if domain == "dsp":
+        c.first_access(1, dsp=True, clear=True, edge=4, error=True)
+        c.first_access(1, dsp=True, clear=True, edge=4, error=True, phase=3)
+        c.first_access(1, dsp=True, clear=True, index=3, edge=5)
+        c.first_access(2, dsp=True, clear=True, index=1, edge=5, phase=2)
+        c.first_access(2, dsp=True, index=2, edge=5, phase=1)
+        c.first_access(2, dsp=True, index=0, edge=5, phase=3)
+        for n in range(4):
+            c.counters(n)
+        # counting starts from zero once the tables are built again
+        c.wait_complete(0xF)
+        fill_counters(c, (1, 2), seed=0x5310)
+        c.clear_sweep(0, 3, dsp=True)
+    else:
+        c.first_access(1, fab=True, index=3, edge=5)
+        c.first_access(1, fab=True, index=0, edge=5, phase=3)
+        c.first_access(2, fab=True, clear=True, index=1, edge=5, phase=1)
+        for n in (1, 2):
+            c.counters(n)
+        c.first_access(1, fab=True, clear=True, edge=5, phase=2)
+        c.counters(1)
+        c.clear_sweep(0, 3, fab=True)
     return c
 
 
+def fill_counters(c, lanes, seed):
+    """Stopped lanes are cleared, adapt at step 0 on four phases for a while, then stop with every counter known."""
+    mask = sum(1 << n for n in lanes)
+    for n in lanes:
+        c.clear(n, 3, n)
+        c.ctl(n, 1, 0)
+        c.source_generator(n, seed=seed + n, base=0, random_phase=True, mask=3)
+    c.settle(24)
+    c.run(mask, 200)
+    for n in lanes:
+        c.ctl(n, 0, 0)
+    c.settle(40)
+    for n in lanes:
+        assert all(c.lane(n).counters()), (c.name, n, c.lane(n).counters())
+        c.counters(n)
+
+
 def case_reset_both():
     c = Case("rst_both", random_start=True)
     c.settle(8)
@@ -571,6 +758,19 @@
     c.load(2, 0, 0, c.lane(2).word(0, 0))
     c.wait_complete(0x4)
     c.stream(2, c.table(2), wait=True)
+
+    # counter accesses in the first cycle after both resets, then clears met by them
+    for n in (1, 3):
+        c.load_block(n, 0, 4, seed=0x3100 + n, shift=2)
+    c.wait_complete(0xF)
+    fill_counters(c, (1, 3), seed=0x3200)
+    c.first_access(1, dsp=True, fab=True, clear=True, index=1, edge=5)
+    c.first_access(3, dsp=True, fab=True, index=3, edge=5, phase=2)
+    c.first_access(3, dsp=True, fab=True, clear=True, index=0, edge=5, phase=3)
+    for n in range(4):
+        c.counters(n)
+    c.wait_complete(0xF)
+    c.clear_sweep(1, 3, dsp=True, fab=True)
     return c
 
 
@@ -958,9 +1158,130 @@
     c.settle(8)
     for n in range(4):
         c.counters(n)
+    counter_clears(c)
     return c
 
 
+def counter_clears(c):
+    c.ready(2, 1)
+    for n in range(4):
+        c.load_block(n, 48, 16, seed=0x8400 + n)
+    c.wait_complete(0xF)
+
+    # Clears inside runs of one sample a cycle. What is counted after a clear
+    # is a tail of the run, and all four counters must hold the same tail.
+    # The runs give write-backs only, a stuck phase (seven hazards in eight),
+    # clamped write-backs, and a mix.
+    runs = (
+        (15, dict(base=48, modulus=8), (60, 8, 8, 8)),
+        (15, dict(base=60, modulus=1), (60, 9, 9, 9)),
+        (0, dict(base=56, modulus=8), (100, 8, 8, 8)),
+        (0, dict(base=48, random_phase=True, mask=3), (60, 11, 11, 11)),
+    )
+    for index, (step, source, waits) in enumerate(runs):
+        for n in range(4):
+            c.ctl(n, 1, step)
+            c.source_generator(n, seed=0x8500 + 16 * index + n, **source)
+        c.settle(24)
+        c.run(0xF, 400, wait=False)
+        for n in range(4):
+            c.op("WAIT", d=waits[n])
+            if index == 3 and n == 2:
+                c.pair(("read", 2, 0, 0), ("clear", 2, 0, 0), running=True)
+            elif index == 3 and n == 3:
+                c.pair(("clear", 3, 1, 0), ("read", 3, 0, 2), running=True)
+            else:
+                c.clear_in_run(n, (n + index) % 4, 0xFFFF_FFFF if n % 2 else 0x8000_0001)
+        c.op("RUN_WAIT")
+        for n in range(4):
+            c.ctl(n, 0, step)
+        c.settle(40)
+        for n in range(4):
+            c.clear_check(n)
+        for n in range(4):
+            c.counters(n)
+
+    # Stopped lanes with known counters. Each clear acts on its own lane
+    # only, through any of the four addresses and with any data, and a
+    # transfer that waits on the bus behind another is served after it.
+    fill_counters_all(c, seed=0x8600)
+    c.clear(1, 2, 0xFFFF_FFFF)
+    for n in range(4):
+        c.counters(n)
+    c.clear(1, 3, 0)
+    c.counters(1)
+    c.pair(("clear", 2, 1, 0x1234_5678), ("clear", 3, 3, 0xFFFF_FFFF))
+    for n in range(4):
+        c.counters(n)
+    c.pair(("read", 0, 0, 1), ("clear", 0, 0, 0))
+    c.counters(0)
+
+    fill_counters_all(c, seed=0x8610)
+    c.pair(("clear", 1, 0, 0), ("read", 1, 1, 1))
+    c.pair(("read", 2, 3, 1), ("clear", 3, 2, 0))
+    c.pair(("clear", 0, 3, 0), ("read", 2, 2, 1))
+    c.pair(("read", 2, 0, 1), ("read", 1, 0, 1))
+    for n in range(4):
+        c.counters(n)
+    c.clear(2, 0, 0)
+    c.clear(0, 1, 0)
+    for n in range(4):
+        c.counters(n)
+
+    # A control change, 24 cycles from the fall of STATUS[1], then a clear:
+    # every later read is zero. Step 15 keeps the kernels as loaded.
+    for n in range(4):
+        c.ctl(n, 1, 15)
+        c.source_generator(n, seed=0x8700 + n, base=48, modulus=8)
+        forget_counters(c.lane(n))
+    c.background(0xF)
+    c.settle(24)
+    c.wait(200)
+    for n in range(4):
+        c.ctl(n, 0, 15)
+        c.settle(24)
+        c.clear(n, 3 - n, 0xFFFF_FFFF)
+        c.counters(n)
+    c.wait(100)
+    for n in range(4):
+        c.counters(n)
+
+    # A clear written at once after the control change. The control reaches
+    # the lane at most eight cycles after its handshake, and a sample
+    # admitted before that is counted at most 13 cycles later, so at most 21
+    # events are counted after the clear.
+    for n in range(4):
+        c.ctl(n, 1, 15)
+        forget_counters(c.lane(n))
+    c.settle(24)
+    c.wait(200)
+    for n in range(4):
+        c.ctl(n, 0, 15)
+        c.write(counter_address(n, 0), 0)
+        c.settle(24)
+        for index in (0, 1):
+            c.read_at_most(counter_address(n, index), 21)
+        c.clear(n)
+    c.background(0)
+    c.settle(40)
+    for n in range(4):
+        c.counters(n)
+
+
+def fill_counters_all(c, seed):
+    for n in range(4):
+        c.ctl(n, 1, 0)
+        c.source_generator(n, seed=seed + n, base=48, random_phase=True, mask=3)
+    c.settle(24)
+    c.run(0xF, 200)
+    for n in range(4):
+        c.ctl(n, 0, 0)
+    c.settle(40)
+    for n in range(4):
+        assert all(c.lane(n).counters()), (n, c.lane(n).counters())
+        c.counters(n)
+
+
 def case_ahb():
     c = Case("ahb")
     c.read(A_ID, ID_VALUE)
@@ -991,11 +1312,15 @@
     # a transfer with hsel low is not for this slave
     c.xfer(A_LANE_CTL + 8, write=True, data=0x51, deselect=True)
     c.read(A_LANE_CTL + 8, 0)
-    # read-only registers ignore writes
-    for addr in (A_ID, A_CONFIG, A_STATUS, A_XP_STATUS, A_TBL_STATUS, A_UPD_COUNT, A_UPD_COUNT + 0x3C):
-        c.write(addr, 0xFFFFFFFF)
+    # read-only registers ignore writes, with no wait state
+    for addr in (A_ID, A_CONFIG, A_STATUS, A_XP_STATUS, A_XP_DATA_LO, A_XP_DATA_HI, A_TBL_STATUS):
+        c.xfer(addr, write=True, data=0xFFFFFFFF, no_wait=True)
     c.read(A_ID, ID_VALUE)
     c.read(A_CONFIG, c.top.config_word())
+    c.read(A_STATUS, 0)
+    # a counter write is a clear, and these counters are still zero
+    c.clear(0, 0, 0xFFFFFFFF)
+    c.clear(3, 3, 0xFFFFFFFF)
     c.read(A_UPD_COUNT, 0)
     c.read(A_UPD_COUNT + 0x3C, 0)
     # load beats refused: slice out of range, adapt set
@@ -1026,7 +1351,12 @@
     c.xfer(0x200, write=True, data=0x1, other_waits=1, error=True)
     c.xfer(A_KLD_CMD, write=True, data=kld_command(1, 0, c.num_slices), other_waits=2,
            other_data=kld_command(0, 0, 0), error=True)
-    c.readback(0, 0, 0)
+    word = c.readback(0, 0, 0)
+    for addr in (A_XP_DATA_LO, A_XP_DATA_HI, A_XP_STATUS):
+        c.xfer(addr, write=True, data=0x5A5A_5A5A, no_wait=True)
+    c.read(A_XP_DATA_LO, word & ALL)
+    c.read(A_XP_DATA_HI, word >> 32)
+    c.read(A_XP_STATUS, 1, 0x7)
     # DSP reset held: DSP-side accesses fail, fabric ones do not
     c.reset(dsp=True, mode=1)
     c.wait(16)
@@ -1037,6 +1367,12 @@
     c.write(A_TBL_CTL, 1, error=True)
     c.write(A_XP_CMD, 0, error=True)
     c.load(1, 0, 0, 0x3333, error=True)
+    for addr in (A_XP_STATUS, A_XP_DATA_LO, A_XP_DATA_HI, A_TBL_STATUS):
+        c.write(addr, 0xFFFFFFFF, error=True)
+    for n in range(4):
+        c.write(counter_address(n, n), 0, error=True)
+    for addr in (A_ID, A_CONFIG, A_STATUS):
+        c.xfer(addr, write=True, data=0xFFFFFFFF, no_wait=True)
     c.read(A_ID, ID_VALUE)
     c.write(A_LANE_CTL + 4, 0x31)
     c.wait(40)
@@ -1138,6 +1474,65 @@
     return c
 
 
+def case_clear_meet():
+    """Probe build: a clear at the edge at which an event is counted, and one edge either side."""
+    c = Case("clear_meet")
+    rng = random.Random(15)
+    lane = 2
+    model = c.lane(lane)
+    c.load_block(lane, 0, 16, seed=0xC200, shift=3)
+    # coefficients near full scale, so that any large error clamps one
+    for phase in range(32, 40):
+        kernel = [rng.choice((-1, 1)) * rng.randint(29000, 32767) for _ in range(c.top.num_coeffs)]
+        for s in range(c.num_slices):
+            c.load(lane, phase, s, m.pack_slice(kernel, s))
+    c.wait_complete(0xF)
+    c.ctl(lane, 1, 15)
+    c.settle(24)
+    c.clear_calibrate(lane, exact_sample(rng, model, 0))
+    c.counters(lane)
+
+    # at step 15 no coefficient moves, so err is kept and nothing clamps
+    attempt = 0
+    for base in (1000, m.COUNTER_MAX):
+        c.clear_meet(lane, 0, [], base, index=attempt % 4, data=0xFFFF_FFFF)
+        attempt += 1
+        for offset in (-1, 0, 1):
+            phase = attempt % 16
+            entry = error_sample(rng, model, phase, rng.choice((-1, 1)) * rng.randint(20, 120), 15)
+            c.clear_meet(lane, offset, [entry], base, index=attempt % 4, data=attempt)
+            attempt += 1
+            phase = attempt % 16
+            first = error_sample(rng, model, phase, 90, 15)
+            second = error_sample(rng, model, phase, -70, 15)
+            assert c.clear_meet(lane, offset, [first, None, None, second], base, index=attempt % 4)[2]
+            attempt += 1
+
+    c.ctl(lane, 1, 0)
+    c.settle(24)
+    for base in (1000, m.COUNTER_MAX):
+        for offset in (-1, 0, 1):
+            entry = clamping_sample(rng, model, 32 + attempt % 8, 0)
+            assert c.clear_meet(lane, offset, [entry], base, index=attempt % 4, data=~attempt & ALL)[1]
+            attempt += 1
+
+    # A clear inside a run whose counters are held at 2^32 - 1, or come to
+    # it. Only the events after the clear are counted, from zero.
+    top = m.COUNTER_MAX
+    for index, value in enumerate((top - 60, top, top - 5, top - 200)):
+        c.deposit(lane, index, value)
+    c.source_generator(lane, seed=0xC300, base=32, random_phase=True, mask=3)
+    c.run(1 << lane, 400, wait=False)
+    c.op("WAIT", d=150)
+    c.clear_in_run(lane, 1, 0)
+    c.op("RUN_WAIT")
+    c.ctl(lane, 0, 0)
+    c.settle(40)
+    c.clear_check(lane)
+    c.counters(lane)
+    return c
+
+
 CASES = {
     "workload": case_workload,
     "rst_dsp": lambda: case_reset("rst_dsp", "dsp"),
@@ -1152,6 +1547,7 @@
     "ahb": case_ahb,
     "collide": case_collide,
     "saturate": case_saturate,
+    "clear_meet": case_clear_meet,
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -145,6 +145,34 @@
     assert lane.err_sum == abs(first[0]) and lane.upd_count == 1 and lane.haz_count == 1
 
 
+def check_clear():
+    lane = loaded_lane([1, 2])
+    lane.set_kernel(1, [256] * NC)
+    lane.admit(100, 1, 0, 0)
+    lane.admit(100, 1, 0, 0)
+    lane.clear()
+    assert lane.counters() == (0, 0, 0, 0)
+    # the window is not touched, so the next sample of phase 1 is still a hazard
+    assert lane.admit(100, 1, 0, 0) == (0, False, True)
+    err = lane.admit(100, 2, 0, 15)[0]
+    assert lane.counters() == (1, 1, 0, abs(err))
+    lane.upd_count = lane.haz_count = lane.sat_count = lane.err_sum = m.COUNTER_MAX
+    lane.clear()
+    assert lane.counters() == (0, 0, 0, 0)
+
+
+def check_counts_after_clear():
+    events = [(5, False, False), (0, False, True), (-7, True, False), (0, False, True), (3, False, False)]
+    table = m.counts_after_clear(events)
+    assert len(table) == 6
+    assert table[0] == (0, 0, 0, 0)
+    assert table[1] == (1, 0, 0, 3)
+    assert table[2] == (1, 1, 0, 3)
+    assert table[3] == (2, 1, 1, 10)
+    assert table[5] == (3, 2, 1, 15)
+    assert all(upd + haz == k for k, (upd, haz, sat, err_sum) in enumerate(table))
+
+
 def check_stream_order():
     lane = m.Lane(NC)
     for p in range(64):
diff -ruN a/model/vce_model.py b/model/vce_model.py
--- a/model/vce_model.py
+++ b/model/vce_model.py
@@ -118,6 +118,26 @@
     return clamp((acc + 128) >> 8, -128, 127)
 
 
+def counts_after_clear(events):
+    """Counters of a lane whose clear left the last k of events, for k = 0 to len(events).
+
+    events are (err, saturated, hazard) in the order counted. The clear wins
+    over the event at its edge in all four counters, so what is counted after
+    it is always a tail of the sequence, and UPD_COUNT + HAZ_COUNT gives k.
+    """
+    table = [(0, 0, 0, 0)]
+    upd = haz = sat = err_sum = 0
+    for err, saturated, hazard in reversed(events):
+        if hazard:
+            haz += 1
+        else:
+            upd += 1
+            sat += int(saturated)
+            err_sum += abs(err)
+        table.append((upd, haz, sat, err_sum))
+    return table
+
+
 class UnknownKernel(Exception):
     pass
 
@@ -131,10 +151,7 @@
         self.reset_dsp()
 
     def reset_dsp(self):
-        self.upd_count = 0
-        self.haz_count = 0
-        self.sat_count = 0
-        self.err_sum = 0
+        self.clear()
         self.end_window()
 
     def end_window(self):
@@ -170,16 +187,29 @@
         hazard = any(p == phase for p in self.in_flight)
         if hazard:
             self.in_flight.append(None)
-            self.haz_count = min(self.haz_count + 1, COUNTER_MAX)
+            self.count(0, False, True)
             return 0, False, True
         self.in_flight.append(phase)
         new_kernel, err, saturated = update(
             self.kernel(phase), sample, symbols, step, self.num_coeffs)
         self.set_kernel(phase, new_kernel)
+        self.count(err, saturated, False)
+        return err, saturated, False
+
+    def count(self, err, saturated, hazard):
+        if hazard:
+            self.haz_count = min(self.haz_count + 1, COUNTER_MAX)
+            return
         self.upd_count = min(self.upd_count + 1, COUNTER_MAX)
         self.sat_count = min(self.sat_count + int(saturated), COUNTER_MAX)
         self.err_sum = min(self.err_sum + abs(err), COUNTER_MAX)
-        return err, saturated, False
+
+    def clear(self):
+        # a clear command; an event counted at its edge is dropped by all four
+        self.upd_count = 0
+        self.haz_count = 0
+        self.sat_count = 0
+        self.err_sum = 0
 
     def counters(self):
         return self.upd_count, self.haz_count, self.sat_count, self.err_sum
