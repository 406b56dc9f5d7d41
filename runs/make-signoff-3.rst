make-signoff-3: a clean checkout of commit 452e4d1
===================================================

``make signoff`` in a fresh clone of commit 452e4d1, with ``build/`` empty,
at the pinned thread counts (lane 8, top 4, ``signoff -j 8``). It ran end to
end in about 2 h 40 min. The lane was lane-final-10 and the top top-final-6:
the final databases of both levels are byte-identical to the working tree's
builds of the same scripts (``cmp`` of ``8_final.odb``), so a clean build now
repeats the recorded figures exactly.

.. code-block:: text

   lane_build               pass   1179 s
   lane_signoff             pass    396 s  SIGNOFF PASS vce_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   lane_floorplan           pass      6 s
   lane_scan_sim            pass     51 s  SCAN SHIFT PASS
   lane_slvt                pass      2 s  SLVT SHARE PASS
   lane_clock               pass     90 s  CLOCK REPORT PASS
   top_build                pass   3588 s
   top_table_pins           pass     11 s
   top_signoff              FAIL   1518 s  SIGNOFF FAIL vce_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
   top_scan_sim             pass    555 s  SCAN SHIFT PASS
   top_slvt                 pass      8 s  SLVT SHARE PASS
   top_clock                FAIL    270 s  CLOCK REPORT FAIL
   flat_timing              FAIL    503 s  FLAT TIMING FAIL
   flat_clock               pass      0 s  FLAT CLOCK AGREEMENT PASS
   reset_xcheck             pass      2 s  RESET XCHECK PASS
   own_selftest             pass     83 s
   MAKE SIGNOFF FAIL: see build/signoff/summary.txt

The flat timing failed on setup at SS, -17.0 ps from
``u_table_builder.written[0][15]_reg`` to ``u_lane0/ctl_adapt_q_reg``, the
same figures as on the flow's files of top-final-6.

The top's one ``signoff`` miss:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 560 s
           fail slew/func/TT: 69.546 ps (at most 60), u_table_port2.slot1[97]_reg/CLK; 2 of 4036 pins over

These are word slots of table port 2, whose clock gate's tree crossed the
table macro (runs/top-final-6.rst). Commit 25eb791 mirrors such slots to
their macro's pin side; top-final-7 ran it in the working tree, and no
register clock pin there is near 60 ps. It has not been through ``signoff``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - vce_lane
     - vce_top
   * - Setup, hold (``signoff``, worst corner)
     - +14.6 ps, +11.6 ps
     - +31.7 ps, +2.9 ps
   * - Static drop, VDD and VSS (at most 0.5% and 1.9%)
     - 0.423%, 0.397% at 63.1 mW
     - 1.503%, 1.508% at 285.7 mW
   * - DRC
     - clean
     - clean (M7.W.2 gone)
   * - Port skew at SS (at most 50 ps)
     - 12.7 ps
     - 32.2 ps
   * - Worst data slew at SS (at most 320 ps)
     - 313.2 ps
     - 304.3 ps
   * - Cells, utilization
     - 28,696, 55.3%
     - 27,891, 56.7%
   * - Own clock report (every corner and mode)
     - PASS, skew 44.3 ps at SS, slew 50.4 ps
     - FAIL, flat skew 128.8, 105.2, 89.9 ps; slew 107.1 ps at SS

The block holds 4 x 28,696 + 27,891 = 142,675 cells on its final databases.

The static drop maps come from ``signoff``'s ir folders of this run, with the
workload's activity between 48,639.5 and 51,141.8 ns of ``+test=workload``
(``scripts/ir_map.py``):

.. image:: vce_top_ir.png
   :alt: Static drop of the top on VDD and VSS, worst 10.52 mV and 10.56 mV at the lanes

.. image:: vce_lane_ir.png
   :alt: Static drop of the lane on VDD and VSS
