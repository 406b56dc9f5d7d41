make-signoff-2: both levels from a clean checkout
=================================================

``make signoff`` in a fresh clone of the repository, started at commit
81b61cf. The clone was moved forward while the run went on, each time
before the stage that the new commit touched: the lane ran on the files of
81b61cf, with ``flow/common/eco.tcl`` as of b93065a, and the top ran from
its synthesis at 41f64bf and from its clock tree at 9a4b0b9. No file of a
stage changed after that stage had started. Both levels recorded their
figures (``signoff run ... --record``), which are in ``runs/signoff.csv``.

.. code-block:: text

   lane_build               pass   1974 s  
   lane_signoff             pass    496 s  SIGNOFF PASS vce_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   lane_floorplan           pass      5 s  
   lane_scan_sim            pass     68 s  SCAN SHIFT PASS
   lane_slvt                pass      3 s  SLVT SHARE PASS
   lane_clock               FAIL    117 s  CLOCK REPORT FAIL
   top_build                pass   4800 s  
   top_table_pins           pass     12 s  
   top_signoff              FAIL   1775 s  SIGNOFF FAIL vce_top (not signed off): 24 passed; failed: ir, drc, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   top_scan_sim             pass    537 s  SCAN SHIFT PASS
   top_slvt                 pass      8 s  SLVT SHARE PASS
   top_clock                FAIL    285 s  CLOCK REPORT FAIL
   flat_timing              FAIL    596 s  FLAT TIMING FAIL
   flat_clock               pass      0 s  FLAT CLOCK AGREEMENT PASS
   reset_xcheck             pass      2 s  RESET XCHECK PASS
   own_selftest             pass     95 s  
   MAKE SIGNOFF FAIL: see build/signoff/summary.txt

The lane is lane-final-7 (runs/lane-final-7.rst) and signs off. The top is
top-final-3. It routed with no violation and met extracted timing without
an ECO, after the repair at global routing aimed at 20 ps (setup +15.0 ps
at SS, hold +2.8 ps at FF). Sign-off passed 24 checks, among them slack in
both modes, ir, power, grid, routing, lvs, macros, crossings, equiv and
levels, and failed four.

Top: what passed that failed before
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - top-final-1
     - top-final-3
   * - ir, drop on VDD and VSS (at most 1.9%)
     - 3.59%, 2.58%
     - 1.78% (12.5 mV), 1.66% (11.6 mV) at 288.5 mW
   * - clocks, slew at TT (at most 60 ps)
     - 79.6 ps, 52 pins over
     - pass
   * - electrical, port buffers
     - 92 ports without one
     - pass

The grid of runs/top-grid-1.rst predicted 1.75% and 1.63% at the floorplan,
within 0.03 points of sign-off's figures. The rows for these items were
still in ``signoff/pending``, and sign-off fails a pending row that nothing
fails under (ir and clocks list no other fault of those items).

.. image:: vce_top_ir.png
   :alt: Static drop of the top on VDD and VSS, worst 12.46 mV and 11.60 mV at the lanes

Top: what failed
----------------

.. code-block:: text

   fail rule/M7.W.2: 151 of 'Max. horizontal width of M7 : 640nm' at (207.28, 99.10) in vce_top ...
   fail port_skew/func/SS/dsp_clk: 0.098799 ns (at most 0.05), u_table_port1.running_reg/CLK at 0.4948, mean 0.396; 259 of 282 port registers over
   fail slew/func/SS: 152 pins over; worst u_table_port0.skid_data[45]_reg/D 0.4165 ns (at most 0.32)

- drc. The kit's deck limits M7 to 640 nm, and the grid's M7 straps are
  1.8 um wide. The technology LEF gives M7 no maximum width (M8 has one,
  2.0 um, which pdngen enforced), so neither pdngen nor the router saw it.
  M7 must be made of straps of at most 0.64 um, several to each 5.4 um
  pitch. A floorplan analysis of 0.64 um straps at a 2.16 um pitch gives
  1.51% on VDD and 1.62% on VSS (runs/top-grid-1.rst's method).
- clocks, port skew. The registers of the output stages behind their clock
  gates in the strip below the lanes came at about 318 ps, and
  ``u_table_port1.running_reg`` at 495 ps, against a mean of 396 ps. The
  running register's branch passed a clone that the slew repair had split
  off the tree builder's delay chain 70 um away, and a max-length buffer
  that ``repair_clock_nets`` had put in before the tree cells were moved.
- electrical, slew. With the output stage below the lanes, the word slots'
  data runs down the channel to the skid and output registers. The repair
  after global routing held those wires to the limit on the estimate, and
  152 pins exceed 0.32 ns at SS once extracted.

Our own checks
--------------

The lane's and the top's scan shift simulations (4 and 20 chains), SLVT
share, floorplan check, four-state reset check, the self-tests of our
checks and the agreement of the flat clock report with the flat timing
pass. Three fail.

The flat clock report, on the netlists and SPEFs that ``signoff`` exported:

.. code-block:: text

   func ss  dsp_clk  sinks  18794  insertion   338.2 to   545.1 ps  skew  206.9 ps  (limits 595, 100)  FAIL
   func ss  clock slew: worst 236.0 ps at wire5453/A, 65 of 28234 pins over 60.0 ps  FAIL
   func tt  dsp_clk  sinks  18794  insertion   258.6 to   420.4 ps  skew  161.8 ps  (limits 595, 100)  FAIL
   func ff  dsp_clk  sinks  18794  insertion   213.7 to   349.6 ps  skew  135.9 ps  (limits 595, 100)  FAIL

Insertion stays within 595 ps, but the skew is twice the limit. The lanes
alone spread 44.1 ps (lane-final-7); the top's registers spread from 315 to
510 ps after routing. ``wire5453`` is a ``BUFx16f`` that
``repair_clock_nets`` put on the branch to the output stages' clock gates of
lanes 2 and 3, whose two leaf buffers stand 100 um apart in the strip. The
lane's own clock report fails on the six macro tap outputs at SS
(runs/lane-final-7.rst).

The flat timing, one session a mode and corner:

.. code-block:: text

   func   ss  setup  all    -18.0 ps  TNS     -128.1 ps  register to register    -18.0 ps  ports     15.7 ps  FAIL
   func   ss  hold   all     11.4 ps  TNS        0.0 ps  register to register     28.9 ps  ports     11.4 ps  PASS
   func   tt  setup  all    141.6 ps  TNS        0.0 ps  register to register    228.8 ps  ports    141.6 ps  PASS
   func   tt  hold   all     -2.1 ps  TNS       -5.8 ps  register to register     14.4 ps  ports     -2.1 ps  FAIL
   func   ff  setup  all    208.8 ps  TNS        0.0 ps  register to register    369.1 ps  ports    208.8 ps  PASS
   func   ff  hold   all    -11.3 ps  TNS     -972.9 ps  register to register      2.8 ps  ports    -11.3 ps  FAIL
   shift  ss  setup  all    150.4 ps  TNS        0.0 ps  register to register    745.5 ps  ports    150.4 ps  PASS
   shift  ss  hold   all      1.2 ps  TNS        0.0 ps  register to register     28.9 ps  ports      1.2 ps  PASS
   shift  tt  setup  all    362.1 ps  TNS        0.0 ps  register to register    831.4 ps  ports    362.1 ps  PASS
   shift  tt  hold   all     -7.1 ps  TNS      -75.9 ps  register to register     14.4 ps  ports     -7.1 ps  FAIL
   shift  ff  setup  all    470.9 ps  TNS        0.0 ps  register to register    880.0 ps  ports    470.9 ps  PASS
   shift  ff  hold   all    -11.1 ps  TNS     -914.1 ps  register to register      2.8 ps  ports    -11.1 ps  FAIL

Register to register, setup misses by 18.0 ps at SS in ``func``, from
``u_lane3/kxp_slice[2]_reg`` to ``u_table_builder.next_phase[2][2]_reg``: a
lane output and a top register clocked apart by the top's tree. Hold passes
register to register at every corner (+2.8 ps at FF). With the port budgets
hold misses by up to 11.3 ps at FF: in the flat session the budgets count
from a lane register near the mean of all sinks, which sits later than the
top's own reference, so these figures differ from the top's own sign-off,
which passes.

Second top: top-final-4
-----------------------

A second top was built in the working tree from the clean run's placement,
with commit 09e991b's tree changes: taps for every register and clock gate
in the strip below the lanes, no splits on delay chains, and
``repair_clock_nets`` after the tree cells move. It routed with no violation
and met extracted timing without an ECO (setup +33.2 ps, hold +1.3 ps).
``signoff --only clocks,slack,electrical`` on it:

.. code-block:: text

   fail port_skew/func/SS/dsp_clk: 0.11058 ns (at most 0.05), u_table_port1.running_reg/CLK at 0.5179, mean 0.4073; 1 of 282 port registers over
   fail slew/func/SS: 137 pins over; worst _27172_/A1 0.4478 ns (at most 0.32)
   PASS  slack        42 of 42 items passed

The taps in the strip cleared the port skew but for one register, and
``u_table_port1.running_reg`` is still late. Its flat clock report (from the
flow's own netlists and SPEFs) shows the tree as a whole is not yet under
control:

.. code-block:: text

   func ss  dsp_clk  sinks  18794  insertion   377.0 to   557.2 ps  skew  180.2 ps  (limits 595, 100)  FAIL
   func ss  clock slew: worst 324.1 ps at wire5453/A, 58 of 28220 pins over 60.0 ps  FAIL

``wire5453`` is a buffer that ``repair_design`` put on a clock net. The
top's register tree spreads over 170 ps at SS after routing (352 to 522 ps),
against 131 ps on the estimate after the tree stage. It is not adopted.

What is left
------------

- M7 straps of at most 0.64 um, and a new drop run (the grid's other layers
  stay).
- The top's tree: the post-processing of the tree builder's result (moves,
  sizing, splits, taps) unbalances it, and the flat skew is 180 ps at SS in
  top-final-4 against 107.8 ps in the trial of runs/lane-final-5.rst, which
  had none of it. The next attempt is to keep the builder's tree as it is
  and balance only the taps, with the register tree's routed spread as the
  figure to judge.
- Buffering of the channel runs from the word slots to the output stage
  with a margin for extraction.
- The lane's six macro tap outputs at 61.6 to 68.0 ps of slew at SS.
