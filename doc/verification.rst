Esraj-VCE verification
======================

One self-checking testbench, ``tb/vce_top_tb.sv``, tests ``vce_top`` and the
lanes where they stand. Each run executes a script that ``model/gen_cases.py``
writes into ``tests/cases/<case>/`` from the bit-exact model
``model/vce_model.py``, and compares what it reads at the ports with the
model's data. Long random stimulus comes from a xorshift generator that the
bench and the model share, so the case files stay small. ``model/test_model.py``
checks the model against cases worked by hand from the specification.

Some runs need to see or set state inside ``vce_top``, which signoff's bench
must not do. ``tb/run_bench.sh`` builds the bench a second time with
``tb/vce_top_probe.sv`` as the top, and runs there every entry of
``tb/plusargs.txt`` that carries ``+probe``. The probe wraps the bench,
watches the kernel I/O and lane signals at every falling edge of ``dsp_clk``,
writes the status counters, and checks the length of DRAIN at the lanes' ports.
Bench and probe share ``vce_probe_pkg`` in the bench file, and every probe
operation fails in a build without the probe. ``collide`` and ``saturate``
need the probe and run on RTL only: signoff's bench allows twelve runs and no
reference into ``dut``, so neither signoff's bench, its gate-level runs nor its
mutants execute them. ``load_adapt`` and ``counters`` carry ``+probe`` for the
DRAIN check alone, and signoff runs them on the plain bench.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - What it checks
     - Review cases
   * - ``workload``
     - the power virus: every lane adapts on every cycle with full-scale error,
       the builder runs and tables stream with ready high; prints
       ``FIGURE updates_per_lane_cycle``
     -
   * - ``rst_dsp``, ``rst_fab``
     - each reset alone at 32 ns, swept across every cycle of each kind of
       command, with an access in the first cycle after the reset
     - R1, R5, S2, m3
   * - ``rst_both`` (two seeds)
     - both resets together from a random start
     - R1, R5
   * - ``load_adapt`` (probe)
     - loads and readbacks while ``ctl_adapt`` toggles, a load while adapting
       ends with ERROR, write-back captures on every lane and slice at step
       15, then 20 readbacks captured at a write-back with steps 0 to 13
       (see below), and the length of every DRAIN
     - R3, S1, m5
   * - ``missing_phase``
     - a phase that never returns, a lane with no samples, only phases 0 to 7
       after a reset
     - R2, S4
   * - ``stuck_phase``
     - a stuck phase, gaps of 1 to 7 cycles between samples of one phase
     - m2
   * - ``step``
     - every step setting, sums placed one unit from a rounding step on every
       lane and slice, full-range coefficients
     - m1
   * - ``stream``
     - streams with many ready patterns on every lane while the builder runs,
       a DSP reset mid-stream, a table after a kernel load, the builder held
       behind a running stream
     - m4, S5
   * - ``counters`` (probe)
     - status counters against the model, read during traffic too, ten
       ``adapt`` writes that must each admit the same number of samples (see
       below), and the length of every DRAIN
     - m6
   * - ``ahb``
     - ERROR cases, unsupported transfers, IDLE and BUSY, ``hready`` held low
       by another slave, the release of the DSP reset as seen by the fabric
     - S1, R1
   * - ``collide`` (probe, RTL only)
     - write-backs placed around the withdrawal edge of an export request
       (see below)
     - S3
   * - ``saturate`` (probe, RTL only)
     - status counters deposited near 2^32 - 1 and counted into saturation
       through two sample runs, read back over AHB, then cleared by a DSP
       reset
     - m6

Captures at a write-back
~~~~~~~~~~~~~~~~~~~~~~~~

At step 15 a write-back leaves the kernel set as it was, so the first part of
``load_adapt`` cannot tell an export taken before the write-back from one taken
after it. The last part loads all 64 phases of every lane and runs 20
readbacks, five a lane, with steps 0 to 13 (steps 14 and 15 never change a
coefficient, because ``|err|`` is at most 256) and every slice. For each, the
lane gets one sample a cycle on the other 63 phases, so the read port is never
free, and the readback is issued at the start of the run. Sample 130 is the
first of the requested phase and changes every coefficient of the requested
slice. Samples of that phase every 100 cycles after it are predicted exactly
and change nothing, so the expected word is the model's kernel set after
sample 130, however late the request is served. An export taken before that
write-back returns the old word. A debug run that watched the lanes' capture
signals showed all 20 readbacks captured at the write-back of sample 130, 62
to 127 cycles after the request was issued.

Admission after ``adapt`` rises
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane leaves IDLE only when its registered ``ctl_adapt`` is high. The last
part of ``counters`` holds the stream of lane 2 at beat 0, so the builder skips
that lane and nothing else uses its path, then ten times writes ``adapt`` with
40 samples offered from the write on and ``adapt`` cleared again, with waits
of 1 to 19 cycles between attempts. The samples are predicted exactly, so no
kernel changes, and ``UPD_COUNT[2]`` must rise by the same amount every time
(34 in the RTL). This is a check of constant latency, not of a count from the
model. The specification allows eight cycles after the handshake, and the
lane already adapts by the time ``STATUS[1]`` reads low, so no bound that the
fabric can see is tight enough.

DRAIN length
~~~~~~~~~~~~

A DRAIN shorter than eight cycles shows only at the lane's own ports, so the
probe reads ``dsp_rst_n``, ``ctl_adapt``, ``kld_valid`` and ``kld_ready`` of
every lane instance at each falling edge of ``dsp_clk``. It names nothing
inside the lane, only ports that a lane netlist keeps. The lane
registers ``ctl_adapt`` before its state logic sees it, so it enters DRAIN at
the second rising edge after ``ctl_adapt`` falls at its port at the earliest,
and ``kld_ready`` is low in all eight DRAIN cycles. The check therefore fails
when ``kld_ready`` is high at any of the ten falling edges from the first one
with ``ctl_adapt`` low. The specification does not fix the cycle in which
``kld_ready`` rises after DRAIN, so this is a lower bound, and a DRAIN of
seven cycles already breaks it.

The specification gives no cycle for leaving IDLE either. A lane is taken to
be adapting once ``ctl_adapt`` has been high at its port for 16 cycles with no
load beat taken, and only a fall after that is checked. A DSP reset at the
lane's port ends the check. Each probe run prints the number of DRAINs checked
on every lane: 10 a lane in ``load_adapt``, and 3, 3, 13 and 3 in
``counters``.

The check is in the probe and not in the bench, because signoff's design check
fails (``bench/inside``) on any name under ``dut`` in the bench, the lane's
ports included.

Review case S3
~~~~~~~~~~~~~~

In ``collide``, lane 1 adapts at step 2 on eight phases whose samples are
predicted exactly, so the read port stays busy, nothing changes, and a request
for any other phase waits for its 256-cycle timeout. The probe reports the
edge at which kernel I/O raises ``kxp_req``, and the bench places a sample of
the requested phase so that its write-back lands at the withdrawal edge plus
an offset. A sample registered at the lane's port at edge A writes back at
A + 9. After each attempt the bench prints the request, withdrawal and
write-back edges and fails if they are not the intended ones, or if a readback
is not captured by the lane at that write-back up to offset +1. An attempt at
offset 0 prints ``S3 collision hit`` with the common edge.

.. list-table::
   :header-rows: 1

   * - Request
     - Write-back offset
     - Outcome checked at the ports
   * - readback, phase 40
     - -1
     - answered before the timeout, no withdrawal
   * - readback, phases 41 and 44
     - 0
     - done, ``XP_DATA`` holds the slice after the write-back
   * - readback, phase 42
     - +1
     - done, as at 0 (the lane still sees the request through its port register)
   * - readback, phase 43
     - +2
     - withdrawn, ``XP_DATA`` unchanged
   * - builder, two requests
     - 0
     - a readback of one of the eight sampled phases, waiting behind it, gets
       its own word and not the builder's beats
   * - builder, one request
     - +1
     - as at 0

The run then reads back all slices of the changed phases and streams lane 1's
table after a full build pass. Four attempts hit the withdrawal edge.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run once on a corrupted copy of its case files or of the
lane RTL, which was not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Corruption
     - Result
   * - ``load_adapt`` captures
     - one bit of the 20 expected words flipped
     - 20 readback failures
   * - ``collide``
     - the offset-0 sample moved to another phase, and the +1 attempt
       expected withdrawn
     - no write-back or capture at the intended edge and no ``S3 collision
       hit`` line, plus the outcome failures
   * - ``saturate``
     - a saturated counter expected at 2^32 - 2
     - 1 failure
   * - ``counters`` admission
     - the first attempt offered 41 samples, then in a second copy none
     - 9 failures (34 against 35), then ``did not rise`` and 9 failures
   * - DRAIN length
     - ``state == DRAIN`` made constant 1 in the lane's drain counter (draw
       100), then in a second copy DRAIN ended at count 6 (seven cycles)
     - 30 failures in ``load_adapt``, 15 in ``counters``, 1 in ``collide`` and
       6 in ``saturate`` (``kld_ready`` high 4, 6 or 8 cycles after the fall),
       then failures at 9 cycles. The runs without the probe passed both times

Mutation and coverage
---------------------

``signoff`` draws 30 mutants over all modules and 20 more in control logic,
and replaces those that a proof shows to change no output. The figures below
come from ``signoff run signoff/vce_top.toml --only
lock,design,bench,coverage,mutants`` and ``signoff run signoff/vce_lane.toml
--only design,bench,coverage,mutants`` on the current bench, with the DRAIN
check in the probe. Both passed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - All modules
     - Control logic
     - Survivors
   * - ``vce_top``
     - 30 of 30
     - 18 of 20
     - 92, 107
   * - ``vce_lane``
     - 27 of 30
     - 17 of 20 (16 before)
     - 23, 24, 28, 96, 98, 100

The lane's own configuration draws its mutants from the lane's RTL alone, and
the same runs test it in place. Draw 93 (``ctl_adapt_q && !kld_ready &&
!kld_fire`` stuck at 1 in the next-state logic) let the lane leave IDLE with
``ctl_adapt`` low and loop through ADAPT and DRAIN, which shows only as the
cycle at which it adapts after ``adapt`` rises. The admission check in
``counters`` now catches it. Survivors with no port that can show them:

- draws 24 and 28 hold the gate of slice stage 4 open (the reset term, or the
  whole enable, stuck at 1). Stage 3 changes only at an edge where a sample
  enters it, and that sample moves on to stage 4 at the next edge, so stage 4
  reloads exactly what it would have held;
- draws 23 and 98 drop the reset term from the gates of slice stages 1 and 5.
  These registers have no reset, and every reader of them is qualified by a
  valid bit that the reset clears, so their content after a reset is never
  used;
- draw 96 is ``rst_n`` stuck at 0 inside ``~rst_n`` of the input stage gate,
  which holds the gate open. It does not remove the reset term. The input
  stage then
  loads in every cycle, but stage 1, ``sample_q`` and ``step_q`` take its
  value only at the edge right after a sample read, and that value is the same.
  A sample right after a reset cannot show it either, because a lane stays in
  IDLE after a DSP reset until the builder has completed a pass;
- draw 100 (``state == DRAIN`` stuck at 1 in the drain counter) makes DRAIN
  last one to eight cycles. The lane's ``kld_ready`` shows it, and the DRAIN
  check fails ``load_adapt`` and ``counters`` on the probe build. The bench
  that signoff runs cannot read the lane's ports, so its mutants still miss it
  (see the known misses).

The top's survivors are the same as before these runs were added, and both
are slice stage gates held open as in draws 24 and 28 (draw 92 at stage 4 of
lane 2, draw 107 at stage 6).

Coverage of the top bench is 99.0% of lines and 98.7% of branches, and of the
lane 100% of both. The saturating branch of ``ERR_SUM`` is among the top's
uncovered points, because only ``saturate`` reaches it and signoff does not
run it.

Gate-level runs
---------------

``signoff`` runs every bench run on the synthesized and on the final netlist,
from three random starts and from all ones. The kernel macro model
(``sim/fakeregfile_64x64.v``) stops the run when a read and a write meet on
one word at one edge (review case m5). It starts checking only once the
bench has applied both resets, through ``vce_bench_pkg::reset_done``,
because before that the macro ports carry the registers' power-up state.
``rst_both`` drives random stimulus into the unreset design for 20 to 60
cycles, so a check armed by idle cycles alone was not enough.

In make-signoff-5 (commit 4388aab), ``gatesim`` passed 24 of 24 items at
each level on that run's synthesized and final netlists, with the bench as it
is now apart from the probe's DRAIN check, which signoff does not build.

Liberty views against the layout
--------------------------------

The top is timed on the lanes' Liberty views, and the chip will time the
block on the top's views, so ``make LEVEL=vce_top view-check`` compares both
with flat timing at every mode and corner. ``make LEVEL=vce_top flat-timing``
runs it after the flat timing and fails with it.

Both comparisons use one characterisation SDC, written from the mode's SDC
by ``scripts/view_check_ports.tcl``: the mode's clocks, case analysis, load,
exceptions and derates, a ramp at the clock ports, one data edge at every
input, and input and output delays of 0 against each port's clock at the
port. The mode's own budgets are left out, because they count from the
registers' mean arrival, which the two sessions find on different registers
(12.8 ps apart at the sample ports, func SS, release 1.0).

- The lanes' views are checked in context. A flat session of the top's and
  the lanes' netlists and SPEFs gives the worst setup and hold slack through
  every lane pin but ``dsp_clk``. The top's netlist and SPEF are then timed
  with the lanes bound to their late and early views, underated as the
  mode's SDC leaves them, and each lane pin gets the same two figures
  (``scripts/view_check_lanes.tcl``).
- The top's views are checked at its ports. The same SDC is applied to the
  flat design and to a wrapper around one instance of the top's late and
  early views, underated, and the difference in slack at a port is the
  view's error in setup, hold or clock-to-output.

A view may be at most 3 ps optimistic and 15 ps pessimistic on any pin and
check (``scripts/view_check.py``). A pin with a path in one session only, a
session that stops, a missing file or table and an unparsed line all fail
the check. Pins with no path in either session pass only where the mode
holds them (``scan_en``, ``test_mode``). The supply pins are left out,
because the views declare ``VDD`` and ``VSS`` as signal inputs.

The resets are not compared. The SDC bounds ``dsp_rst_n`` and
``fab_rst_n`` by ``set_max_delay -ignore_clock_latency`` alone, and in mode
``shift`` also every lane's ``dsp_rst_n`` pin, through which ``test_mode``
passes the port to the registers. A Liberty arc counts from the clock at the
pin, so no arc can carry a bound without clock latency, and the top's views
have none for the resets. These pins (``VIEW_CHECK_BOUNDED_PORTS`` and
``VIEW_CHECK_BOUNDED_LANE_PINS_SHIFT`` in ``flow/checks.mk``) must instead
meet their bound in the flat session, and the check prints the least
slack among them. A bounded pin without a flat path, or a name that matches
no pin, fails.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock ramp at ``dsp_clk`` and ``fab_clk``
     - Data edge at the inputs
     - Output load
   * - SS
     - 25 ps
     - 20 ps
     - 4 fF (SDC)
   * - TT
     - 20 ps
     - 20 ps
     - 4 fF (SDC)
   * - FF
     - 15 ps
     - 20 ps
     - 4 fF (SDC)

``make own-checks-selftest`` writes a lane view as release 1.0 wrote them,
at an ideal edge and with one table for late and early
(``tests/cases/own_checks/ideal_view.tcl``), and expects the check to fail
on the lane pins. It also expects a missing view, a flat table without one
pin, a bounded reset 5 ps past its bound and a bounded name that matches no
pin to fail.

Results of make-signoff-10 (release 1.1, commit 996c062,
runs/make-signoff-10.rst), on the sign-off run's netlists and SPEFs, worst
optimistic and worst pessimistic error in ps, view slack less flat slack:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Lane pins, setup
     - Lane pins, hold
     - Top inputs, setup and hold
     - Top outputs, late and early
   * - func SS
     - +2.6 / -2.0
     - +2.7 / -1.3
     - +2.6 / none, none / -1.2
     - none / -1.9, +2.7 / none
   * - func TT
     - +1.6 / -1.3
     - +1.7 / -0.7
     - +1.3 / -0.2, +0.2 / -0.4
     - +0.2 / -0.8, +1.3 / -0.2
   * - func FF
     - +1.1 / -0.9
     - +1.1 / -0.6
     - +0.9 / -0.1, +0.4 / -0.1
     - +0.2 / -0.4, +0.8 / -0.1

Every mode and corner passes, and mode ``shift`` gives figures within
0.1 ps of these. The resets meet their bound in the flat session with
69.8 ps to spare at ``shift`` SS and 904.2 ps at ``func`` SS. make-signoff-9
(commit fdcadbf) gave the same worst figures overall, 2.7 ps optimistic and
2.0 ps pessimistic.

Two changes brought the check to pass (runs/views-3.rst). The views'
output tables were the model's, whose slope over load is the bare
driver's, shifted to the values measured at 5 fF, and missed 71 of 688
output checks at func SS on top-views-5. They are now measured at five
loads. The ``kxp_phase`` pins carried up to 15.4 fF of lane wire, which a
view holds as one capacitance at the pin, and read 4.4 ps optimistic in
hold. Every lane input now has a buffer at its pin.

The ideal-edge lane view of the self test failed at func SS on every lane
pin of release 1.0: the inputs were 17.4 to 30.9 ps optimistic in setup and
11.9 to 28.5 ps in hold, the outputs up to 52.6 ps in setup and 38.8 ps in
hold (runs/views-1.rst).

Counter clear (revision 2)
--------------------------

The counter clear is made as an ECO, so its bench changes are
``eco/tb.patch`` and ``eco/model.patch``, applied with the RTL change to a
copy in ``build/eco/src`` (``make eco-src``). The copy's
``tb/run_bench.sh`` runs all 20 entries of its ``tb/plusargs.txt``, the 14 of
release 1.1, four probe runs and the two runs below, and signoff's configuration of the changed
top (``signoff/vce_top_eco.toml``, ``designs/vce_top_eco.json``) runs the
same twelve runs as release 1.1's. The clear's cases sit inside those runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Clear cases
   * - ``counters``
     - clears of each lane amid one sample a cycle, with write-backs only, a
       stuck phase (hazards), clamped write-backs and a mix; what is counted
       after the clear is a tail of the run, so ``SAT_COUNT`` and ``ERR_SUM``
       must equal the model's sums over the tail that ``UPD_COUNT`` and
       ``HAZ_COUNT`` give. Clears of stopped lanes through each of the four
       addresses, with any data, clear that lane alone. Two clears of two
       lanes, a read and a clear of one counter, and a clear and a read,
       back to back on the bus. ``adapt`` written to 0, the wait that the
       specification gives, a clear, then zero.
   * - ``rst_dsp``, ``rst_fab``, ``rst_both``
     - a clear meets the reset at every nanosecond of its transfer; a clear
       and a read at the first accepted fabric edge after each reset, and
       after both
   * - ``ahb``
     - ``ID`` is 0x5643_4502; writes to the other read-only registers end
       OKAY with no wait state, and with ERROR on the DSP-side ones (and on a
       clear) while the DSP domain is in reset
   * - ``clear_meet`` (probe, RTL only)
     - the edge at which the clear acts is measured, and a write-back, a
       hazard or a clamped write-back is placed one edge before it, at it and
       one edge after, from counters at 1,000 and at 2^32 - 1; a clear with no
       event
   * - every probe run
     - at each edge the four counters add that edge's event or all fall to
       zero; in ``rst_fab +probe`` no clear acts after ``fab_rst_n`` rises

Each new check was seen to fail once, on six mutants of the counter logic in
a scratch copy: the event winning over the clear in ``ERR_SUM`` alone,
``SAT_COUNT`` left uncleared, the wrong lane cleared, the clear answered but
ignored, and the next lane cleared as well were caught by the plain runs. The
event winning over the clear in all four counters alike was caught only by
the probe runs, because from the ports it looks like a clear one edge earlier.

Register slave after a fabric reset
-----------------------------------

Two runs of the patched bench (``eco/tb_ahb.patch``) cover the slave's
behaviour after ``fab_rst_n`` rises and ``STATUS[1]`` right behind a
``LANE_CTL`` write. Both failed on revision 2 before ``eco/rtl_ahb.patch`` and
pass with it. signoff's bench runs only the twelve runs of its design file,
so the ``ahb`` case runs the same checks at its end.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``fab_first``
     - ``fab_rst_n`` held 32 ns and released 0.8 or 1.3 ns after a
       ``fab_clk`` edge, then a read of ``ID``, a write of ``LANE_CTL[2]``
       (read back later) or a read of ``TBL_STATUS`` sampled at each of the
       first six edges: the first four end with the two-cycle ERROR and change
       nothing, the fifth and sixth end OKAY with their value or effect;
       ``ahb_hreadyout`` high on the idle bus during the reset
   * - ``ctl_status``
     - a ``STATUS`` read right behind a write of each ``LANE_CTL[N]``, no wait
       state, reads bit 1 set; behind a ``KLD_DATA`` write it reads 0

Derivative at 32 coefficients
-----------------------------

The derivative's bench is revision 2's, built from ``build/vce32/src``
(``make vce32-src``) with ``NUM_COEFFS`` = 32. The copy's model writes the
case data at 32, and every case script carries 32 in its header, which the
bench checks. All 18 runs of the copy's ``tb/run_bench.sh`` pass, each reset
alone and together, mid-traffic and mid-clear, the first access after each
reset and every collision of doc/interface.rst, Where requests meet, among
them. ``+test=workload`` prints ``FIGURE updates_per_lane_cycle 1.0000``.

At 32 the first run of ``collide`` failed in its S3 check, on the request of
lane 1 phase 40:

.. code-block:: text

   S3 lane 1 phase 40 (readback request at edge 21099): withdrawal at edge 21081, write-back at 21354, offset 273
   CHECK FAIL at 21407.5 ns, dsp_clk cycle 21408: S3 request answered at edge 21354 and still withdrawn at 21081

The readback was answered by its write-back, as intended, and the
withdrawal that the check read was that of a builder request ahead of it,
made before the readback's request. With eight export beats a phase the
builder's requests fall at other edges of the run than at 24. The check read
the lane's last withdrawal from the probe, so the derivative's own bench
patch (``vce32/tb.patch``) clears that probe once the checked request is
seen. The design did not change.

``signoff run --only lock,design,bench,coverage,mutants`` on both of the
derivative's configurations passes:

.. list-table::
   :header-rows: 1

   * - Configuration
     - All modules
     - Control logic
     - Survivors
     - Coverage, lines and branches
   * - ``vce32_top``
     - 30 of 30
     - 19 of 20
     - 92
     - 99.0%, 98.7%
   * - ``vce32_lane``
     - 29 of 30
     - 17 of 20
     - 33, 96, 99, 104
     - 100%, 100%

The survivors are of the kinds that no port can show at 24 (Mutation and
coverage above): draws 92 and 33 hold the gate of slice stage 4 open, in
lane 2's slice 1 and in slice 6, draw 104 drops the reset term from the gate
of slice stage 5, draw 96 is ``rst_n`` stuck at 0 inside ``~rst_n`` of the
input stage gate, and draw 99 is ``state == DRAIN`` stuck at 1 in the drain
counter, which the probe's DRAIN check sees and signoff's bench cannot.
These runs were made before ``vce32/tb.patch``, which changes only the probe
build's ``collide`` check, which signoff does not run.

Known misses
------------

- DRAIN shortened from eight cycles to as few as one (lane draw 100) is not
  visible from the top's ports. The crossing delay already holds any load beat
  back past the last write-back, and a second control value reaches the lane
  only after the full eight cycles. The DRAIN check sees it at the lanes' ports
  on the probe build, on RTL only, so signoff's mutants and gate-level runs do
  not.
- ``collide`` and ``saturate`` run on RTL only, through ``tb/run_bench.sh``.
  CI, signoff's gate-level runs and its mutants do not execute them.
- Counter saturation is reached by depositing values into the counters, not
  by counting 2^32 events, so the carry out of bit 31 is tested only from
  those values.
- The admission check in ``counters`` compares attempts with each other, not
  with a count from the model.
- A clear whose same-edge event wins in all four counters alike is seen only
  by the probe runs of the patched bench. Signoff's mutants of the changed
  design cannot catch such a mutant, and would count it as a survivor.
- No bench run forces a read and a write of one kernel word at one edge. The
  model's check is seen to fire only in ``make own-checks-selftest``, on a
  collision driven straight into the model
  (``tests/cases/own_checks/macro_collision_tb.sv``).
