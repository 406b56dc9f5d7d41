make-signoff-4: a clean checkout of commit 3b0b8cf
===================================================

``make signoff`` in a fresh clone of commit 3b0b8cf, with ``build/`` empty,
at the pinned thread counts (lane 8, top 4, ``signoff -j 8``). It ran end to
end in about 2 h 45 min. The lane's final database and its three views are
byte-identical to lane-final-10 plus the views' new input limit, and the
top's figures equal those of top-final-9, the working tree's build of the
same commit (runs/top-final-9.rst).

.. code-block:: text

   lane_build               pass   1138 s
   lane_signoff             pass    388 s  SIGNOFF PASS vce_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   lane_floorplan           pass      4 s
   lane_scan_sim            pass     50 s  SCAN SHIFT PASS
   lane_slvt                pass      1 s  SLVT SHARE PASS
   lane_clock               pass     87 s  CLOCK REPORT PASS
   top_build                pass   3809 s
   top_table_pins           pass     12 s
   top_signoff              pass   1532 s  SIGNOFF PASS vce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   top_scan_sim             pass    509 s  SCAN SHIFT PASS
   top_slvt                 pass      8 s  SLVT SHARE PASS
   top_clock                FAIL    272 s  CLOCK REPORT FAIL
   flat_timing              FAIL    504 s  FLAT TIMING FAIL
   flat_clock               pass      0 s  FLAT CLOCK AGREEMENT PASS
   reset_xcheck             pass      2 s  RESET XCHECK PASS
   own_selftest             pass     80 s
   MAKE SIGNOFF FAIL: see build/signoff/summary.txt

``signoff`` gives SIGNOFF PASS at both levels for the first time in one
clean run. Two of our own checks fail, both on the top:

.. code-block:: text

   func ss  clock slew: worst 75.2 ps at clkbuf_wire_9_run_2/A, 2 of 29470 pins over 60.0 ps  FAIL
   func   ss  setup  all    -11.2 ps  TNS      -79.3 ps  register to register    -11.2 ps  ports     47.5 ps  FAIL

``signoff``'s own clock slew item judges the register clock pins at TT
(40.3 ps there). Our report judges every pin of the tree at every corner,
and the repeater chain of the first line was routed 54 um up and back over
table macro 2. The flat setup miss runs from ``u_lane3/kxp_slice[0]_reg``
to the table builder, which the top's own timing reads at +4.6 ps. Both
causes are in runs/top-final-9.rst.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - vce_lane
     - vce_top
   * - Setup, hold (``signoff``, worst corner)
     - +14.6 ps, +11.6 ps
     - +4.6 ps, +0.5 ps
   * - Static drop, VDD and VSS (at most 0.5% and 1.9%)
     - 0.423%, 0.397% at 63.1 mW
     - 1.503%, 1.508% at 286.1 mW
   * - Register clock skew, port skew at SS (``signoff``)
     - 41.6 ps, 12.7 ps
     - 55.0 ps, 28.9 ps
   * - Cells, cell area
     - 28,696, 3,868.1 um2
     - 28,853, 4,083.7 um2
   * - Own clock report (every corner and mode)
     - PASS
     - FAIL, flat skew 63.3 ps and slew 75.2 ps at SS
   * - Flat timing, setup at SS, hold at FF
     - 
     - -11.2 ps, +0.5 ps

Flat timing passes in every other mode and corner. ``lock`` is not
applicable in a clone outside the project's folder, as before.
