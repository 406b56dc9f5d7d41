vce32-lane-2: the derivative lane with M6 supply pairs every 2.7 um
===================================================================

The derivative's lane ran again from its grid stage, with the second set of
M6 straps of ``flow/vce32_lane/pdn.tcl`` (the tree of commit ccc8e60), and
``make signoff-vce32`` at commit 92d2955 then ran the lane's sign-off on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - vce32-lane-1 (pairs every 5.4 um)
     - vce32-lane-2 (pairs every 2.7 um)
   * - Setup at SS after the clock tree, after routing, final
     - +13.2, +19.2, +19.2 ps
     - +15.8, +14.8, +27.4 ps
   * - Hold at FF, final
     - +13.6 ps
     - +15.1 ps
   * - Cells, utilization, SLVT share
     - 39,857, 54.9%, 12.0%
     - 39,875, 54.9%, 12.0%
   * - Overflow, DRC after routing
     - 0, 0
     - 0, 0
   * - ``signoff`` power on the virus load, lane drop
     - not run
     - 84.8 mW (56.2 mW macros), 0.344%

The denser M6 left routing clean, and the lane's drop fell from the
release's 0.423% at 63.1 mW to 0.344% at 84.8 mW. The ECO stage repaired
hold at FF from +9.7 ps after routing to +15.1 ps and gained setup with it.

``signoff`` failed one check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 184 s
   slew/func/TT fail 130.59 ps (at most 60), g_slice[1].u_slice.coeff_error[40]_reg/CLK; 7 of 4814 pins over

All seven pins are on one leaf,
``clknet_3_5__leaf_g_slice[1].u_slice.g_stage_gate[5].u_gate.gated_clk``.
Its buffer stands at (50.9, 109.4) um, just east of slice 1's macro, and
seven of its eleven sinks are at x = 30 to 35 um in the pair channel west of
that macro, near the north edge. The loads' centroid lies on the macro, so
the tree step put the buffer beside its nearest load, and the slew repair,
which reads the placement estimate, saw no fault. The router took the leaf
round the macro on M4 (18.9 fF of wire for loads about 20 um away).

The top's routing met the same fault on M4 past a table macro
(top-final-5) and routes its clock nets on M5 and up. The derivative's lane
now does the same (``MIN_CLOCK_LAYER = M5``): M5 and M6 pass over the kernel
macros, which block M1 to M4 only. The lane runs again from routing, and its
clock report and sign-off judge the slew.
