make-signoff-1: both levels from a clean checkout
==================================================

``make signoff`` on a fresh clone of commit 40823e2, with an empty build
folder, 8 threads for the lane and 4 for the top. It was stopped after the
top's own checks had started, once the top build had failed.

.. code-block:: text

   lane_build               pass   1588 s
   lane_signoff             FAIL    509 s  SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   lane_floorplan           pass      6 s
   lane_scan_sim            pass     72 s  SCAN SHIFT PASS
   lane_slvt                pass      2 s  SLVT SHARE PASS
   lane_clock               pass    117 s  CLOCK REPORT PASS
   top_build                FAIL   3422 s
   top_table_pins           pass     13 s
   top_signoff              FAIL    360 s  SIGNOFF FAIL vce_top (not signed off): 6 passed; failed: gatesim, ...

The lane rebuilt from nothing signs off, and its figures lie within 2% of
``runs/signoff.csv`` (the record check passed, 17 of 17). ``lock`` was not
applicable in the clone, which has no copy of the locked limits beside it.
The summary marked the lane's run FAIL because it compared the whole verdict
line with ``SIGNOFF PASS``. ``flow/signoff.sh`` now matches the start of the
line.

The top's ECO stage stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_table_port2.slot0\[51\]_reg/SE does not have access point
   Error: eco.tcl, 86 DRT-1231

The same stage had routed clean in top-final-1. The pin is on ``scan_en``, a
net that the ECO did not touch. ``flow/common/eco.tcl`` now catches the
error, removes the wires of each net named in a DRT-1231 line and routes
again, up to three times. That path has not yet run on a failing case: an
attempt to repeat the ECO in the clone reran the top from its floorplan.

The rerun showed that the top's stage keys differed inside ``make signoff``.
The outer make exports the lane's level settings (``CORE_SIDE`` and others),
and the top's make, started from the script, found them in its environment.
``make signoff`` now starts the script with a clean environment.

The lane of this run was not identical to lane-final-4, built in the
working tree from the grid stage on (3,679.9 against 3,674.9 um2 of cells,
+40.9 against +43.2 ps of setup slack). The cause is not known yet.
