make-signoff-5: a clean checkout of commit 4388aab
===================================================

``make signoff`` in a fresh clone of commit 4388aab, with ``build/`` empty,
at the pinned thread counts (lane 8, top 4, ``signoff -j 8``). It ran end to
end in about 2 h 50 min and passed every step. The lane's final database and
its three views are byte-identical to lane-final-10's, and the top's final
database is byte-identical to top-final-11's, the working tree's build of the
same scripts (runs/top-final-11.rst).

.. code-block:: text

   lane_build               pass   1132 s
   lane_signoff             pass    416 s  SIGNOFF PASS vce_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   lane_floorplan           pass      5 s
   lane_scan_sim            pass     50 s  SCAN SHIFT PASS
   lane_slvt                pass      1 s  SLVT SHARE PASS
   lane_clock               pass     91 s  CLOCK REPORT PASS
   top_build                pass   4510 s
   top_table_pins           pass     12 s
   top_signoff              pass   1570 s  SIGNOFF PASS vce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   top_scan_sim             pass    477 s  SCAN SHIFT PASS
   top_slvt                 pass      8 s  SLVT SHARE PASS
   top_clock                pass    286 s  CLOCK REPORT PASS
   flat_timing              pass    549 s  FLAT TIMING PASS
   flat_clock               pass      0 s  FLAT CLOCK AGREEMENT PASS
   reset_xcheck             pass      1 s  RESET XCHECK PASS
   own_selftest             pass     77 s
   MAKE SIGNOFF PASS

The two misses of make-signoff-4 are gone. The clock chains that crossed a
table macro low down now run above the band that the lane signals fill, and
the ECO repairs the top to 45 ps of setup, which covers what the lanes'
views leave out:

.. code-block:: text

   func ss  dsp_clk  sinks  18794  insertion   509.1 to   580.2 ps  skew   71.0 ps  (limits 595, 100)  PASS
   func ss  clock slew: worst 49.3 ps at u_table_port1.slot0[72]_reg/CLK, 0 of 29540 pins over 60.0 ps  PASS
   func   ss  setup  all     17.2 ps  TNS        0.0 ps  register to register     17.2 ps  ports     52.1 ps  PASS
   func   ff  hold   all      6.3 ps  TNS        0.0 ps  register to register      8.7 ps  ports      6.3 ps  PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - vce_lane
     - vce_top
   * - Setup, hold (``signoff``, worst corner)
     - +14.6 ps, +11.6 ps
     - +48.8 ps, +6.3 ps
   * - Static drop, VDD and VSS (at most 0.5% and 1.9%)
     - 0.423%, 0.397% at 63.1 mW
     - 1.503%, 1.508% at 286.1 mW
   * - Register clock skew, port skew at SS (``signoff``)
     - 41.6 ps, 12.7 ps
     - 59.1 ps, 25.8 ps
   * - Cells, cell area
     - 28,696, 3,868.1 um2
     - 28,935, 4,095.1 um2
   * - Own clock report at SS: insertion, skew, worst slew
     - 216.8 to 261.1 ps, 44.3 ps, 50.4 ps
     - 509.1 to 580.2 ps, 71.0 ps, 49.3 ps (flat)
   * - Own clock report at TT and FF: skew
     - 32.4 ps, 26.9 ps
     - 52.6 ps, 41.3 ps (flat)
   * - Flat timing, setup at SS, hold at FF (``func``)
     -
     - +17.2 ps, +6.3 ps
   * - SLVT share
     - 11.70%
     - 9.08%

Flat timing passes in ``shift`` as well (+78.1 ps setup at SS, +6.2 ps hold
at FF). ``lock`` is not applicable in a clone outside the project's folder,
as before, and passes in the project's checkout. The run recorded its figures
in runs/signoff.csv, which this record commits.

The top's floorplan check (``make LEVEL=vce_top check-final``) was added to
``make signoff`` after this run, as step ``top_floorplan``. It was run by hand
on this run's final database with the landed script and passed:

.. code-block:: text

   die 452.088 x 198.990 um, 89961 um2, ratio 2.272:1 (allowed 2.27 to 2.5)
   lanes stand 6.210 um (23 rows) above the core edge, channels 10.152, 10.152, 10.152 um (at most 12.0)
   pins 456 lane ports south in front of their lanes, 143 ports north within the middle 200 um
   signal wires on M1 M2 M3 M4 M5 M6 M7, supply wires on M1 M2 M3 M4 M5 M6 M7 M8 M9
   floorplan and scan targets met

The README picture (runs/vce_top_block.png) was drawn from this run's final
databases with ``make LEVEL=vce_lane image CHECKPOINT=8_final.odb`` and the
same for ``vce_top``.
