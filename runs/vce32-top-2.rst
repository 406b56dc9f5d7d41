vce32-top-2: the first full derivative top
==========================================

``make signoff-vce32`` at commit a968a51 built the derivative top from
synthesis to its hand-off views on vce32-lane-3's views (the lane with its
clock nets on M5, since replaced), with the tree script of
``flow/vce32_top/cts.tcl`` and the threshold-voltage round of
``flow/eco/vt_stage.tcl``. The run was stopped after the top's floorplan
check, before its sign-off, because the lane was to change again; it served
to find the top's own faults early.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells
   * - Placement (ideal clocks)
     - +57.0 ps
     - -10.2 ps
     - 26,050
   * - Clock tree, after repair
     - +19.8 ps
     - +5.3 ps
     - 29,253
   * - Routing, extracted
     - +6.4 ps
     - -104.1 ps
     - 33,633
   * - ECO stage and threshold-voltage round
     - +20.6 ps
     - +15.1 ps
     - 33,640

The tree stage reached a target of 537.8 ps at SS with no delay buffer on
the lane trunk, and the top's sinks at 495.0 to 532.8 ps on the estimate
(runs/vce32-top-1.rst). Routing ended with no overflow and no DRC. Its worst
hold path, from ``u_status.counter[2][64]_reg`` to
``u_status.counter[2][86]_reg``, read -104.1 ps at FF on the extracted
parasitics; the ECO stage changed 9 cells and mended it. The ECO stage then
left setup under the floor plus its margin, and the round of
``vt_stage.tcl`` made 14 swaps (AO32 gates ahead of ``u_status`` counter
bits among them) and stopped at +20.6 ps, where no further swap raised the
worst endpoint, against its aim of 25 ps.

.. code-block:: text

   die 516.240 x 215.190 um, 111090 um2, ratio 2.399:1 (allowed 2.27 to 2.5)
   lanes stand 6.210 um (23 rows) above the core edge, channels 9.936, 9.936, 9.936 um (at most 12.0)
   table macros lane 0 MY at (60.048, 130.080), lane 1 MY at (186.624, 130.080), lane 2 R0 at (313.200, 130.080), lane 3 R0 at (439.776, 130.080)
   pins 456 lane ports south in front of their lanes, 143 ports north within the middle 200 um
   floorplan and scan targets met

Final: 33,640 cells, 4,728.4 um2, 59.4% of the core, SLVT 10.1%.

.. image:: vce32-top-2.png
   :alt: The derivative block after routing: four lanes of eight kernel macros along the south edge, the table macros upright above them

Not run: ``signoff``, flat timing, the flat clock report, the view check and
the drop analysis of this top; they follow on the final lane.
