make-signoff-14: release 1.3 from an empty build, rtl check mended
====================================================================

The steps of ``make signoff`` for release 1.x, run by hand from an empty
``build/`` in the order of ``flow/signoff.sh`` (4 threads for the top, 8 for
the lane), at commits ab0b346 and afa019d. The lane and release 1.1's top
were built and signed off. The changed top ``vce_top_eco`` was built with
a new form of the register slave's patch, and its sign-off did not finish
before the session's end.

Cause of the rtl failure
------------------------

``signoff``'s rtl check failed on make-signoff-13's changed top. The first
form of ``eco/rtl_ahb.patch`` made the slave's state register follow the bus
while the slave is in reset, so the register had no constant reset value.
Yosys then recoded it one-hot with no reset state and dropped the unused
code 7, which the RTL still has:

.. code-block:: text

   State encoding:
     0:  7'------1
     1:  7'-----1-
     ...
     6:  7'1------

Release 1.2's form has ``<RESET STATE>`` on code 0. ``signoff --only rtl``
on a synthesis of the changed top alone, with no layout, gave make-signoff-13's
failure exactly:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 78 s
           fail outputs: 14 of 298 outputs differ from the RTL: ahb_hrdata[0], ...
           fail registers: 234 of 6100 registers' next states differ from the RTL: ahb_hreadyout, ahb_hresp, ...
   undecided registers u_ahb_regs.state[4]_reg

The same check on the slave synthesised alone passes, since there every
point is proved and no random run is needed.

We tried two mends. The first kept the state in its binary code
(``fsm_encoding = "none"``). The rtl check then passed on the synthesis
with every point proved, but the code has three flops where release 1.1's
routed top has seven, and the ECO patch stopped because it cannot take
flops out of the scan chains:

.. code-block:: text

   ERROR: the target adds 2 boxes (flops, gates or macros), first _36643_; a new flop needs a place in a chain, which this patch does not make

The second, now in ``eco/rtl_ahb.patch``, resets the state register to
``ST_READY`` again. The response registers carry an ERROR that begins in
reset, since HREADYOUT low with HRESP high marks its first cycle. Synthesis
keeps the released seven one-hot flops with their reset state, and the
check on the synthesis passes with every point proved:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 92 s
           pass registers: 4169 of 4169 registers' next states proved equal to the RTL

The patched bench passes all 20 runs with it, ``fab_first`` and
``ctl_status`` among them. A bounded proof that the two forms of the slave
give the same bus outputs did not finish (Yosys ``sat`` timed out at 14
cycles), so that equivalence rests on the bench alone.

View check in ``shift``
-----------------------

``scripts/view_check_ports.tcl`` had stopped at the shift SDC's case on the
scan flops' SE pins. It now takes the SDC's line for the ``scan_en`` port on
both sides, and the flat side moves the case to the SE pins as before. Its
self test refuses a case that names pins and no port. On release 1.1's top
the view check passes in both modes:

.. code-block:: text

   shift ss  VIEW CHECK PASS: lane vce_lane_shift_ss.lib, top vce_top_shift_ss.lib, clock ramp 25 ps
   shift tt  VIEW CHECK PASS: lane vce_lane_shift_tt.lib, top vce_top_shift_tt.lib, clock ramp 20 ps
   shift ff  VIEW CHECK PASS: lane vce_lane_shift_ff.lib, top vce_top_shift_ff.lib, clock ramp 15 ps
   VIEW CHECK PASS

The changed top's view check did not run in this build, because its views
were not made.

Build
-----

.. code-block:: text

   lane_build               pass   1909 s
   lane_signoff             pass    831 s  SIGNOFF PASS vce_lane: 28 passed
   lane_scan_sim            pass     76 s  SCAN SHIFT PASS
   lane_slvt                pass      2 s  SLVT SHARE PASS
   lane_clock               pass    103 s  CLOCK REPORT PASS
   lane_release             pass    885 s  SIGNOFF PASS vce_lane: 29 passed
   top_finish               pass   5568 s
   top_handoff              pass   3246 s
   top_signoff              pass   3385 s  SIGNOFF PASS vce_top: 29 passed
   eco_bench                pass    271 s  (20 of 20 runs)

The lane and release 1.1's top came out with their released figures: lane
+14.7 ps setup at SS, +12.4 ps hold at FF, 63.1 mW; top +8.4 ps and
+10.9 ps, 28,918 cells, 286.1 mW and a worst drop of 1.877% with the bumps
50 um apart. The top's ``signoff`` with the bounded ``scan_en`` paths
passes sdc, exceptions and constrained (17 exceptions, 19,061 timed
endpoints).

Our flat timing of release 1.1's top passes in ``func`` and fails in
``shift`` at SS:

.. code-block:: text

   func   ss  setup  all     10.3 ps  TNS        0.0 ps  register to register     10.3 ps  ports     23.9 ps  PASS
   func   ff  hold   all     10.9 ps  TNS        0.0 ps  register to register     10.9 ps  ports     14.4 ps  PASS
   shift  ss  setup  all   -805.3 ps  TNS   -22156.8 ps  register to register    745.7 ps  ports   -805.3 ps  FAIL
   Startpoint: scan_en (input port clocked by dsp_clk)
   Endpoint: u_lane0/g_slice[4].u_slice.g_stage_gate[1].u_gate.u_icg

The shift SDC's 3 ns bound on ``scan_en`` (commit 85bfe7f) was meant for
its paths to the other clock's gates, but ``-from [get_ports scan_en] -to
[get_clocks dsp_clk]`` also takes the paths within one clock. Flat timing
reads the lanes as netlists, so the lanes' gates are endpoints too, and the
port's network arrives there at 3,757.5 ps with the 817.9 ps input delay.
``signoff`` times the lanes by their views and passes. The bound is open
(``signoff/pending``).

Changed top
-----------

The patch is larger than make-signoff-13's, because the slave's state
logic changed again:

.. code-block:: text

   endpoints changed 582
   cells added 204
   cells removed 123
   endpoints patched by substitution 514

   round 0 on 7_patch.odb: setup -104.8 ps (SS -104.8, FF 210.0), hold 10.9 ps (SS 14.0, FF 10.9), extracted
   round 1 on 7_eco_round1.odb: setup 8.3 ps (SS 8.3, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), extracted
   round 2 on 7_eco_round2.odb: setup 14.0 ps (SS 14.0, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), extracted
   round 3: 0 cells new or resized to another footprint, 0 nets touched
   round 3 on 7_eco_round3.odb: setup 40.1 ps (SS 40.1, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), extracted

Round 3's figure is not real. Its repair changed cells without a change of
footprint and swapped the pins of one gate, so no net was routed again,
yet 110 signal nets of unchanged cells lost their wires in it (0 in
``7_patch.odb`` and ``7_eco_round1.odb``, 110 in ``7_eco_round3.odb``
and ``8_final.odb``, counted in OpenROAD). The extraction then took them as
ideal. The frozen exceptions and the ECO's goals were set from this run's
patch (123 cells removed; 204 added, 11 resized, 704 nets with new wires).
A partial ``signoff`` on the final database gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 71 s
   PASS  frozen       7 of 7 items passed, 174 s
   FAIL  rtl          6 of 7 items passed, 201 s
           fail pending/*: nothing fails under the pending row vce_top_eco:rtl: remove the row
   FAIL  electrical   11 of 13 items passed, 249 s
           fail slew/func/SS: 66 pins over; worst eco_cell_5/B 0.4167 ns (at most 0.32), eco_cell_14/B 0.4167 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 250 s
           fail SS: 111 of 29888 loaded nets have no or partial parasitics (unrouted or open?): _00072_, _00075_, ...
   PASS  slack        42 of 42 items passed, 251 s

The rtl check passes on the final database with every point proved (4169
of 4169 registers, 298 of 298 outputs), and its pending row went.
Slack passes only on the extraction with the unrouted nets, so its figures
are not recorded. Our own checks on the changed top passed the floorplan
check, the SLVT share (9.4%), the four-state reset and the clock report.
Flat timing failed at every mode and corner on the same 111 nets. The full
``signoff``, the views, the scan shift simulation, the view check and the
flat clock agreement did not finish before the session's end.

Fix that followed: ``flow/eco/repair.tcl`` routes again, in each round, every
signal net with two or more pins and no wires, whatever the repair changed.
On make-signoff-14's final database that selects 111 nets. It has not run in
a build. The slew on the patch gates' inputs is open, and its cause is not
read yet.
