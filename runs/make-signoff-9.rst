make-signoff-9: a clean checkout of commit fdcadbf
===================================================

``make signoff`` in a fresh clone of commit fdcadbf, with ``build/`` empty,
at the pinned thread counts (lane 8, top 4, ``signoff -j 8``). This is the
first full run with the lanes' input buffers (runs/views-3.rst) and with the
hand-off views' output tables measured over load, and the first in which the
top is built on the lane's hand-off views. The lane passed every step. The
top's ``signoff`` run failed ``electrical`` on one pin at FF, and every other
step passed, so the run is not a release.

.. code-block:: text

   lane_build               pass   1718 s
   lane_signoff             pass    426 s  SIGNOFF PASS vce_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   lane_floorplan           pass      7 s
   lane_scan_sim            pass     65 s  SCAN SHIFT PASS
   lane_slvt                pass      2 s  SLVT SHARE PASS
   lane_clock               pass    119 s  CLOCK REPORT PASS
   top_build                pass   8330 s
   top_table_pins           pass     14 s
   top_floorplan            pass     11 s
   top_signoff              FAIL   1855 s  SIGNOFF FAIL vce_top (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   top_scan_sim             pass    603 s  SCAN SHIFT PASS
   top_slvt                 pass     10 s  SLVT SHARE PASS
   top_clock                pass    325 s  CLOCK REPORT PASS
   flat_timing              pass    662 s  FLAT TIMING PASS
   view_check               pass    947 s  VIEW CHECK PASS
   flat_clock               pass      1 s  FLAT CLOCK AGREEMENT PASS
   reset_xcheck             pass      2 s  RESET XCHECK PASS
   own_selftest             pass    653 s
   MAKE SIGNOFF FAIL: see build/signoff/summary.txt

Every step after ``top_signoff`` passed, the view check at every corner
and mode. The run took 4 h 27 min.

The top's views took about 70 minutes of ``top_build`` (45 in top-views-5).
The output loads add five parasitic reads a session, which took two
minutes; the rest is the constraints of two modes at twelve edge pairs.

Capacitance at a lane output
----------------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 511 s
           fail capacitance/func/FF: 1 pins over; worst u_lane2/kxp_data[43] 5.049 fF (at most 5)
           fail capacitance/shift/FF: 1 pins over; worst u_lane2/kxp_data[43] 5.049 fF (at most 5)

The lane's views limit the load on every output to 5 fF (``VIEW_OUTPUT_CAP``,
doc/physical.rst, Views). The top's net on ``u_lane2/kxp_data[43]`` carries
4.966 fF at SS, 4.999 fF at TT and 5.049 fF at FF, where the receivers' pin
capacitances are larger. The route stage repairs capacitance only within its
rounds on the global-route estimate, and only when setup, hold or slew call
for a round; the ECO stage, which works on extracted parasitics, checks
setup and hold alone. The pin is listed in signoff/pending.

A first attempt was tried on a copy of this build (4 threads): the ECO
stage also checks ``sta::max_capacitance_check_slack_limit`` and runs
``repair_design -cap_margin 10`` when it is below 0. The check saw the pin
on the routed database (-1.0% of its limit). ``repair_design`` then ran with
no estimated parasitics in the session and fell back to wire-load models:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
       final |     +0.0% |       0 |       0 |            14 |         0
   [INFO RSZ-0036] Found 14 capacitance violations.

It changed no cell, the ECO changed the same 21 cells as without the check,
and the trial was stopped before its GDS. The change was not committed. A
repair on the global-route estimate of the routed nets, or a lower limit on
the lane pins in the top's flow, is the next attempt.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - vce_lane
     - vce_top
   * - Setup, hold (``signoff``, worst corner)
     - +14.7 ps (SS), +12.4 ps (FF)
     - +19.8 ps (SS), +11.0 ps (FF)
   * - Static drop, VDD and VSS (at most 0.5% and 1.9%)
     - 0.423%, 0.397% at 63.1 mW
     - 1.504%, 1.509% at 286.1 mW
   * - Register clock skew, port skew at SS (``signoff``)
     - 47.8 ps, 11.9 ps
     - 50.5 ps, 17.2 ps
   * - Cells, cell area
     - 28,844, 3,879.2 um2
     - 28,875, 4,081.1 um2
   * - Own clock report at SS: insertion, skew, worst slew
     - 215.6 to 265.9 ps, 50.3 ps, 52.8 ps
     - 490.3 to 548.2 ps, 57.9 ps, 57.2 ps (flat)
   * - Own clock report at TT and FF: skew
     - 38.6 ps, 32.9 ps
     - 42.9 ps, 39.9 ps (flat)
   * - Flat timing, setup at SS, hold at FF (``func``)
     -
     - +17.3 ps, +11.0 ps
   * - SLVT share
     - 11.64%
     - 9.40%

The top's clock tree came out at a 532.3 ps target, with the sinks at
506.6 to 548.0 ps on the placement estimate after 15 balancing rounds
(top-views-5: 547.5 ps, 509.9 to 565.2 ps). The flow's final report gave
+19.8 ps of setup at SS and +11.0 ps of hold at FF, and ``signoff`` the same.

Flat timing passes at every corner and mode, with every SPEF read with its
coupling capacitance (the first run since commit 490ab6b). In ``shift`` it
gives +75.2 ps of setup at SS and +10.9 ps of hold at FF.

.. code-block:: text

   func   ss  setup  all     17.3 ps  TNS        0.0 ps  register to register     17.3 ps  ports     29.0 ps  PASS
   func   ff  hold   all     11.0 ps  TNS        0.0 ps  register to register     11.0 ps  ports     14.8 ps  PASS
   func ss  dsp_clk  sinks  18794  insertion   490.3 to   548.2 ps  skew   57.9 ps  (limits 595, 100)  PASS

ECO setup floor
---------------

The top's ECO repairs setup to 20 ps again, its own need, where release 1.0
repaired to 45 ps to cover the lanes' ideal-edge views. Before and after,
with the caveat that the lane also changed (input buffers) and that release
1.0's flat timing dropped the coupling capacitance on the lanes' port nodes:

.. list-table::
   :header-rows: 1

   * - Top
     - release 1.0 (floor 45 ps, first views)
     - make-signoff-9 (floor 20 ps, hand-off views)
   * - ``signoff`` setup at SS, hold at FF
     - +48.8 ps, +6.3 ps
     - +19.8 ps, +11.0 ps
   * - Flat timing, ``func``: setup at SS, hold at FF
     - +17.2 ps, +6.3 ps
     - +17.3 ps, +11.0 ps
   * - Flat timing, ``shift``: setup at SS, hold at FF
     - +78.1 ps, +6.2 ps
     - +75.2 ps, +10.9 ps
   * - Cells, cell area
     - 28,935, 4,095.1 um2
     - 28,875, 4,081.1 um2
   * - Power on the virus load (``signoff``, TT)
     - 286.1 mW
     - 286.1 mW

The flat setup at SS is within 0.1 ps of release 1.0's, and its worst path
is register to register (+17.3 ps), so the 25 ps that the old floor added
inside the top did not show in flat timing. Power is the same because the
macros' specified power (273.9 mW) dominates it.

make-signoff-8
--------------

A ``make signoff`` of commit c5b1867 (output tables over load, lanes
without input buffers) was started first, from an empty ``build/``. Its
lane passed every step (``SIGNOFF PASS vce_lane: 27 passed``). It was
stopped during the top's views once the input buffers had been found, so
its top has only the flow's figures: +18.3 ps of setup at SS and +10.0 ps
of hold at FF, 29,070 cells, 4,113.2 um2.

Release bars
------------

``signoff run --release`` was run on this build's final databases in the
project's own checkout (``lock`` judged), with its own output folders
(``build/release/vce_lane`` and ``build/release/vce_top``). The top's run
was started while this run's ``top_signoff`` was still going, and its
``record`` check, which comes last, compared its figures with
runs/signoff.csv as ``top_signoff`` had written it (18 of 18; the lane's 17
of 17):

.. code-block:: text

   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vce_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The top fails on the same pin as above, and nothing else.
