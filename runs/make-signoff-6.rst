make-signoff-6: a clean checkout of commit 1c39017
===================================================

``make signoff`` in a fresh clone of commit 1c39017, with ``build/`` empty,
at the pinned thread counts (lane 8, top 4, ``signoff -j 8``). This commit
adds the top's floorplan check to ``make signoff`` (step ``top_floorplan``)
and changes no flow input, so both levels rebuilt with the stage keys of
make-signoff-5, and the final databases are byte-identical to that run's
(runs/make-signoff-5.rst). Every figure of make-signoff-5 holds.

.. code-block:: text

   lane_build               pass   1162 s
   lane_signoff             pass    398 s  SIGNOFF PASS vce_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   lane_floorplan           pass      4 s
   lane_scan_sim            pass     52 s  SCAN SHIFT PASS
   lane_slvt                pass      2 s  SLVT SHARE PASS
   lane_clock               pass     93 s  CLOCK REPORT PASS
   top_build                pass   4780 s
   top_table_pins           pass     12 s
   top_floorplan            pass      9 s
   top_signoff              pass   1615 s  SIGNOFF PASS vce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   top_scan_sim             pass    488 s  SCAN SHIFT PASS
   top_slvt                 pass      8 s  SLVT SHARE PASS
   top_clock                pass    271 s  CLOCK REPORT PASS
   flat_timing              pass    522 s  FLAT TIMING PASS
   flat_clock               pass      0 s  FLAT CLOCK AGREEMENT PASS
   reset_xcheck             pass      2 s  RESET XCHECK PASS
   own_selftest             pass    100 s
   MAKE SIGNOFF PASS

The new step printed:

.. code-block:: text

   die 452.088 x 198.990 um, 89961 um2, ratio 2.272:1 (allowed 2.27 to 2.5)
   lanes stand 6.210 um (23 rows) above the core edge, channels 10.152, 10.152, 10.152 um (at most 12.0)
   pins 456 lane ports south in front of their lanes, 143 ports north within the middle 200 um
   signal wires on M1 M2 M3 M4 M5 M6 M7, supply wires on M1 M2 M3 M4 M5 M6 M7 M8 M9
   floorplan and scan targets met

``lock`` is not applicable in a clone outside the project's folder and passes
in the project's checkout. runs/signoff.csv is unchanged by this run's
``--record``.
