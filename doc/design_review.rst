Esraj-VCE design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below is given
with the case that shows it, and a second review of the plan added the cases
S1 to S5. The last column names the bench run, assertion or flow run that
covers the case. Bench runs are ``+test=NAME`` of ``tb/vce_top_tb.sv``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset of one clock domain alone replays or loses a crossing transfer.
       For example, a DSP reset clears the receiving synchronizer while the
       request toggle is still set, and the command is taken twice.
     - serious
     - Each domain synchronizes the other's reset, both ends of every crossing
       are reset by either reset, and the receiving end is released first. AHB
       accesses to DSP-side registers during a DSP reset end with ERROR, and
       lane control is sent again after either reset.
     - bench ``rst_dsp``, ``rst_fab`` (each reset swept over every cycle of a command), ``rst_both``
   * - R2
     - An export request for a phase that never returns keeps the lane's only
       request slot busy, and the table builder stops.
     - serious
     - A request is also served by a direct read when the read port is free,
       and it is withdrawn after 256 cycles and tried again on the next pass.
     - bench ``missing_phase``
   * - R3
     - A load beat written just after ``ctl_adapt`` falls is overwritten by a
       write-back still in flight, and the kernel set is torn.
     - serious
     - The lane has the states ADAPT, DRAIN (eight cycles) and IDLE, with
       ``kld_ready`` only in IDLE. Control, load beats and export requests of
       one lane go through one ordered path.
     - Bench ``load_adapt``, and the kernel macro model, which stops the simulation on a read and a write of one word at one edge
   * - R4
     - A register on ``scan_en`` or ``test_mode`` is itself in a chain, so the
       lane leaves shift mode during shift.
     - serious
     - The test ports are unregistered buffered nets, timed in mode ``shift``.
     - The RTL registers neither port. ``make scan-sim`` shifts a flush and a pattern through all 4 lane chains and all 20 top chains of the final netlists (lane-final-4, top-final-1).
   * - R5
     - A synchronous reset does not reach a flop behind a closed clock gate.
     - serious
     - The clock-gate wrapper opens on the enable or the local reset. The
       minimum reset length counts the gate latch.
     - Bench runs start from random flop and memory contents, and ``rst_both`` randomizes the inputs too. ``make reset-xcheck`` finds no control output unknown after reset. ``signoff`` gatesim starts from random values and from all ones.
   * - R6
     - The first area budget leaves 0.044 um2 for each logic cell, less than
       any usable gate, so 54% utilization cannot be met.
     - serious
     - The area is budgeted at 0.135 um2 a cell at synthesis plus 20 to 35%
       growth, which gives a lane of about 108 um square, sized from the first
       synthesis's area.
     - runs/lane-sizing.rst and the lane placements in runs/runs.csv
   * - R7
     - The top's share of the IR limit is below what a bump mesh gives at
       2.3 to 3.4 W/mm2.
     - serious
     - The limit is split into 0.5% in a lane and 1.9% at the top. The grid
       has wide M8 and M9 straps and M7 straps on the lanes' M6 straps, and
       the drop is analysed at the first floorplan.
     - runs/top_floorplan_ir.rst, with a stand-in lane at 40 mW. ``signoff`` ir on the virus window gives 0.42% and 0.44% in the lane (runs/lane-final-4.rst) and 3.59% and 2.58% at the top, which is still open (runs/top-final-1.rst).
   * - R8
     - A table macro turned by 90 degrees has its M4 pins on a horizontal edge
       with no M4 track to leave by.
     - serious
     - Table macros stand upright in a north band of at least 90 um, and the
       outline grows to about 480 x 205 um.
     - flow/vce_top/floorplan.tcl, and ``make LEVEL=vce_top table-pins``, which found 1,068 of 1,068 pins routed (top-final-1)
   * - m1
     - Truncating the step shift sends every small negative error to -1, and
       the kernels settle low.
     - minor
     - The step shift rounds half away from zero.
     - bench ``step`` (all 16 settings)
   * - m2
     - Comparing a new sample with hazards too makes a stuck phase adapt once
       and never again.
     - minor
     - Only in-flight samples that will write back are compared.
     - bench ``stuck_phase``
   * - m3
     - A one-cycle request in the top's first cycle after reset is lost,
       because the lane leaves reset one cycle later.
     - minor
     - Requests are held until the lane answers.
     - Bench ``rst_dsp`` and ``rst_fab``, with an access in the first cycle after each reset
   * - m4
     - A stream can start in the middle of a build or before the first one,
       and a DSP reset ends a stream without ``tbl_last``.
     - minor
     - A table-complete flag is kept, streams start between builder visits,
       the builder writes only phases already sent, and the detector is reset
       with ``dsp_rst_n`` (:doc:`integration`, Clocks and resets).
     - bench ``stream``
   * - m5
     - An export read and a load write of one word meet on one edge, which
       the macro does not define.
     - minor
     - Loads and exports of a lane are served one at a time, and the lane
       issues no direct read at a load write. A hazard issues no read.
     - The kernel macro model's assertion, armed after the first reset and seen to fire in ``make own-checks-selftest``, and bench ``load_adapt``
   * - m6
     - Status counters that count on ``fab_clk`` miss events that come once a
       nanosecond.
     - minor
     - Counters count on ``dsp_clk`` and cross as snapshots.
     - bench ``counters``
   * - m7
     - Two fixed macro rows of two pairs serve only 32 coefficients.
     - minor
     - The floorplan script derives rows and pairs from ``NUM_COEFFS``.
     - flow/vce_lane/floorplan.tcl; run lane28-place-1 (an odd macro count)
   * - m8
     - The workload reads a table macro only every second cycle.
     - minor
     - No change. Macro power is fixed by the specification, and reads that
       serve no function would add cells that serve none. The workload
       accesses every macro in every cycle that the function allows.
     - not applicable
   * - m9
     - Hold buffers on the macro inputs add 1,100 to 1,600 placed cells a lane,
       which a count at synthesis does not see.
     - minor
     - ``NUM_COEFFS`` is chosen against the placed count.
     - runs/lane-sizing.rst
   * - S1
     - A kernel load written while the lane adapts waits at the head of the
       lane's ordered path, and the control value that would stop the lane
       queues behind it, so the lane deadlocks.
     - serious
     - A ``KLD_CMD`` write ends with ERROR while the lane's written ``adapt``
       is 1.
     - bench ``load_adapt`` and ``ahb``
   * - S2
     - An asynchronous reset assertion clears some synchronous-reset flops of
       a running domain one cycle before others, so a load beat keeps its
       valid bit and loses its data.
     - serious
     - Each reset synchronizer ends in two ordinary flops on the destination
       clock, and only their output is distributed, so assertion is
       synchronous too.
     - rtl/common/vce_reset_sync.sv, and bench ``rst_dsp`` and ``rst_fab``. Zero-delay simulation cannot show the original fault.
   * - S3
     - A withdrawn export request is answered in the same cycle by a
       write-back, and its beats are taken as the next phase's kernel set.
     - serious
     - After a withdrawal no new request goes to that lane for 16 cycles, and
       beats that start in that time belong to the withdrawn phase.
     - The guard in vce_kernel_io. Bench ``collide`` (RTL only) lands a write-back one cycle before, in, and one and two cycles after the withdrawal edge, and checks the readback in each case.
   * - S4
     - After a DSP reset an ADC that uses only phases 0 to 7 never lets the
       builder finish its first pass, so the table is never complete.
     - serious
     - The lane is held in IDLE until the builder has completed one pass
       after a reset or a load.
     - bench ``missing_phase`` (only phases 0 to 7 after a reset)
   * - S5
     - A table requested after a kernel load streams a mixture of old and new
       levels, because the complete flag is never cleared.
     - serious
     - Every load beat clears the lane's complete flag, and it is set again
       only after a full pass from exports requested after the last load.
     - bench ``stream`` (a table requested after a kernel load)

Counter clear
-------------

Revision 2 of the register map lets software clear a lane's four status
counters with a write to any of their addresses. It is made as an ECO on
release 1.1, so its plan was reviewed on its own before the patch was written,
by a reviewer who saw only the requirements, the specification and the plan.
The reviewer worked through a clear meeting a write-back, a hazard and a
saturation, a clear waiting when either reset is asserted, a clear in the
first cycle after each reset, clears of two lanes back to back, a clear while a
read waits, and a clear at saturation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - If the counters sat behind a clock gate opened only by an event or the
       reset, a clear of an idle lane (or of counters held at 2^32 - 1) would
       end OKAY and change nothing.
     - serious
     - None needed in the design: the counters are clocked without a gate,
       and the clear acts as their synchronous reset. The specification now
       says so.
     - patched bench ``counters`` (clears of stopped lanes, one already at zero) and ``clear_meet`` (probe, RTL only: a clear with no event from 1,000 and from 2^32 - 1)
   * - C2
     - Software clears ``adapt``, waits for ``STATUS[1]`` low and writes the
       clear, then reads ``UPD_COUNT`` as zero. Samples admitted before the
       control value reached the lane are counted after the clear.
     - minor
     - The specification states that the clear acts outside the lane's
       ordered path and gives the wait (24 ``dsp_clk`` cycles after
       ``STATUS[1]`` falls).
     - patched bench ``counters``: ``adapt`` written to 0, 24 cycles after ``STATUS[1]`` falls a clear, then zero at once and 100 cycles later; a clear right after the control write counts at most 21 events
   * - C3
     - A clear whose address phase falls on the last edge at which the fabric
       side sees the DSP domain in reset might launch and end OKAY.
     - minor
     - None needed: the slave decides ERROR at the address phase and
       registers it. The ERROR rule now names ``STATUS[0]`` at the address
       phase.
     - patched bench ``rst_dsp``, ``rst_fab``, ``rst_both``: a clear and a read at the first accepted fabric edge after each reset, at several release points
   * - C4
     - "A DSP reset asserted while the clear waits" has no reference point: the
       acknowledge can reach the fabric side before the fabric side sees the
       reset, and the transfer ends OKAY.
     - minor
     - The ERROR rule is stated on ``STATUS[0]``: an access still waiting when
       it rises ends with ERROR, one whose answer arrived first ends OKAY. The
       counters are zero either way.
     - patched bench ``rst_dsp``: a clear meets the reset at every nanosecond of its transfer and ends with ERROR, or OKAY where the answer came first, with the counters zero
   * - C5
     - The plan said writes to the other read-only registers end OKAY, but a
       write to a DSP-side one while the DSP domain is in reset ends with
       ERROR.
     - minor
     - The interface gives both outcomes, and the counters' access column
       says that a write clears.
     - patched bench ``ahb``: writes to ``XP_STATUS``, ``XP_DATA_LO``, ``XP_DATA_HI`` and ``TBL_STATUS`` end OKAY with no wait state, and with ERROR while the DSP domain is in reset, as clears do
   * - C6
     - ``UPD_COUNT`` and ``ERR_SUM`` are read one at a time, so during
       adaptation the mean error taken from two reads mixes intervals that
       differ by about 20 write-backs.
     - minor
     - The specification tells software to stop the lane and wait before it
       reads both for an exact mean. One snapshot of all four would need new
       flops, which the ECO avoids.
     - patched bench ``counters``: after a clear amid traffic, ``SAT_COUNT`` and ``ERR_SUM`` equal the model's sums over the write-backs that ``UPD_COUNT`` counted

Derivative at 32 coefficients
-----------------------------

The derivative's plan (:doc:`derivative`) was reviewed before its floorplan
and clock tree were built, by a reviewer who saw only the requirements, the
specification and the plan. The reviewer worked through the flat insertion
delay with the larger lanes and die, the table builder's worst path and
rate at 19 coefficients, the lane's macros, pins and setup, the drop at both
levels and the scan and reset paths in ``shift``. These held as planned: the
lane and top outlines (13,605 um2 and 111,090 um2), the lane's utilization
(about 54.8%), its pins and channels, the builder's 26-bit window sum
(largest sum 10.9 million), the export withdrawal window, the lane's own
drop (about 0.435%), the reset bound in ``shift`` (954 to 968 ps against
1,000 ps) and the chain lengths (about 1,262 flops a lane chain).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan's top row of the clock budget (275 to 283 ps to the lane
       pins) was flat insertion less the lane alone, not a measured
       figure, and ``LANE_CLOCK_TARGET`` (200 ps) held a different point.
       With 38% more sinks the lane's tree could gain a level, and 288 ps
       plus 305 ps would reach 593 ps against 595 ps.
     - serious
     - The budget is restated at the lanes' root buffers, measured by flat
       timing on release 1.2 at 301.2 to 308.2 ps, and those four pins are
       spot pins of the derivative's flat reports. The lane is built first:
       its tree at 32 gives 212.0 to 264.4 ps at SS after the clock tree
       stage (vce32-lane-1), against 215.6 to 265.9 ps at 24, so no level
       was added. After routing, though, the lane's sinks spread over 84 to
       87 ps at SS (vce32-lane-3 to -5), over the budget's 75 ps, because
       slice stage gates have trees on both sides of their macro: open
       (runs/vce32-lane-3.rst).
     - ``make LEVEL=vce32_lane clock-report``, ``make LEVEL=vce32_top clock-report`` and ``flat-clock-agreement`` in both modes and at every corner
   * - D2
     - At 24 the lane lost 67.6 ps of setup from placement to sign-off. At
       32 it places at +48.9 ps, so the same loss would end at -19 ps.
     - serious
     - No RTL change. The repair after the clock tree aims at its margin
       from either start: the lane at 32 reached +13.2 ps at SS after the
       tree and hold repair (+16.2 ps at 24) and +19.2 ps extracted after
       routing (vce32-lane-1).
     - the lane's ``signoff`` slack in both modes, and flat timing
   * - D3
     - The path from ``u_lane3/kxp_slice`` to the builder's ``next_phase``
       ended at +8.4 ps in release 1.1, and the outer lanes sit 24 um
       further from the builder at 32, which costs 10 to 20 ps.
     - serious
     - Measured before the design is changed: the paths through the lanes'
       export pins to ``next_phase`` show +131.4 ps at SS at the top's
       first placement on the lane's placement views, against +65.6 ps for
       the top's worst path. In the first full derivative top
       (vce32-top-2) the paths from ``u_lane2`` to ``next_phase`` end at
       +28.0 ps at SS after routing and the ECO, where the top's worst is a
       status counter path at +20.6 ps. A register stage in
       ``vce_kernel_io`` remains the fix if a routed top misses its 20 ps
       floor there.
     - the top's ``signoff`` setup at SS and flat timing
   * - D4
     - The plan took 9 mW for a lane's macros, where they draw 42.1 mW of its
       63.1 mW, and scaled the top's drop by a lane's current instead of a
       supply pin's and a bump's. Its estimate of 2.1% was wrong, and the
       corrected 1.75 to 1.86% leaves almost no margin to 1.9%.
     - minor
     - The plan's power table is corrected. The top's floorplan drop
       analysis gave 1.76% and 1.88% at 85.5 mW a lane and failed on VSS at
       88 mW (1.94%). The derivative's lane therefore has M6 supply pairs
       every 2.7 um instead of 5.4 um, which halves each pin's current: the
       same analysis then gives 1.21% and 1.31%.
     - ``make LEVEL=vce32_top ir-floorplan``, then ``signoff`` ir at both levels on the virus load
