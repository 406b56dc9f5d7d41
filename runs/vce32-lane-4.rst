vce32-lane-7 to -9: the last clock slew misses of the derivative lane
=====================================================================

vce32-lane-6 passed ``signoff`` but left our clock report at 71.9 ps of
slew at SS on four pins, the inputs of the leaf copies that the tree
stage's split makes after the builder (runs/vce32-lane-3.rst). Three more
runs led to the fix. vce32-lane-7 and -8 ran in scratch builds from
vce32-lane-6's tree stage inputs (-7 at 8 threads, -8 at 6 threads), and
vce32-lane-9 was the lane of a ``make signoff-vce32`` from an empty build at
commit 31f8bed, stopped once the lane had shown its tree. Slew figures are
our clock report at SS in mode ``func`` on the flow's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst clock slew at SS
     - Pins over 60 ps
     - Lane insertion at SS, spread
   * - vce32-lane-6
     - gate copies and leaf split
     - 71.9 ps, a split leaf's copy
     - 4 of 7,388
     - 210.4 to 290.9 ps, 80.5 ps
   * - vce32-lane-7
     - gate copies only
     - 62.6 ps, ``clkbuf_3_6__f_load_clk/A``
     - 2 of 7,376
     - 211.4 to 279.2 ps, 67.8 ps
   * - vce32-lane-8
     - as -7, every net routed globally again before detailed routing
     - 60.4 ps, ``clkbuf_leaf_6_dsp_clk_regs/A``
     - 1 of 7,376
     - 211.4 to 278.7 ps, 67.3 ps
   * - vce32-lane-9
     - as -8, the whole tree sized for 40 ps instead of 45 ps
     - 63.5 ps, ``clkbuf_split_0/A``
     - 2 of 7,380
     - 204.4 to 306.9 ps, 102.5 ps
   * - vce32-lane-10
     - as -8, only the trunk drivers sized for 40 ps (route stage's database)
     - 117.5 ps, ``clkbuf_3_2__f_load_clk/A``
     - 6 of 7,368
     - 201.2 to 278.5 ps, 77.3 ps

Without the split the spread came down to 67.8 ps, within the plan's
75 ps, and two pins were left, both on the root net of the kernel load
gate's tree. Its wires in vce32-lane-7's final database:

.. code-block:: text

   clknet_0_load_clk M3 38.682 M2 1.332 M4 31.821 M5 25.920   (um)
   clknet_0_dsp_clk  M3  0.618 M2 0.018 M4 39.501 M5 30.192

A global route of the tree stage's database alone gave that net M4 to M6
guides, as ``set_routing_layers -clock M4-M6`` asks. The route stage's
first repair round (``repair round 1: worst slew slack -60.3%``) moves
cells and routes the touched nets incrementally, and the incremental route
gave the net 50.7 um of M3 guides, since it applies the signal layers to
every net. The tree had been sized on M5 wires. The fix
(flow/common/route_clock_layers.tcl, set by both derivative levels only)
routes every net globally again before detailed routing. In vce32-lane-8 the
net has 49.6 um on M5, 19.5 um on M4 and 3.2 um on M3, and setup at SS is
+23.5 ps and hold at FF +15.2 ps on the flow's extraction (vce32-lane-7:
+18.6 ps and +11.0 ps).

The last pin over the limit in vce32-lane-8 is a register tree trunk: a
BUFx12f at (74.1, 68.3) drives six leaf buffers up to 44 um away, on 65 um
of M5, 50 um of M4 and 17 um of M6, and gives 60.4 ps at SS where the tree
stage had sized it for 45 ps. The routed slew on the larger lane's trunks
runs about a third over the estimate, against some 10 ps at 24
coefficients. vce32-lane-9 therefore sized the whole tree for 40 ps
(``CLOCK_SLEW_TARGET``). The repair then split eight nets whose largest
buffer was not enough, each split loaded its parent with another large
buffer, and the spread at the tree stage's estimate rose from 59.4 ps to
89.2 ps (102.5 ps routed), with a split's input at 63.5 ps. The next build
sizes only the trunk drivers for 40 ps, up to BUFx24 and never split, right
after the builder, and leaves the rest at 45 ps (``size_trunks`` in
flow/vce32_lane/cts.tcl). At the tree stage it sized 26 drivers and the
spread estimate stayed at 60.4 ps.

That build (``make signoff-vce32`` at commit 8b62e26) stopped in the route
stage: the first repair round's incremental route ended with overflow
(GRT-0116), where the first global route had none. Since every net is
routed again before detailed routing, and that route must end without
overflow, the repair rounds' incremental routes may now leave some
(commit fc468f4). vce32-lane-10 continued that build's tree stage in a
scratch folder at 8 threads with this change. Its route stage's
database read 117.5 ps at the inputs of the load gate's level-3 buffers and
-37.8 ps of setup at SS, on paths captured behind that gate. The trunk
sizing had made the gate's root buffer a BUFx24; its output edge is
24.2 ps, but its eight loads, 14 to 28 um west and up to 17 um north and
south of it on 97 um of M4 and M5, read 91 to 118 ps, where vce32-lane-8's
BUFx16f on 88 um of wire gave its loads 49 to 53 ps. The trunk sizing was
taken out again (commit 0efb16e), and the release build keeps
vce32-lane-8's tree.

vce32-lane-11 asked whether the tree's cells moving in the repair rounds'
legalization were what sent the load gate's root net to the signal layers.
It held every tree cell in place during those rounds (864 cells), on
vce32-lane-7's tree and without routing every net again. Its route stage
gave the same figures as vce32-lane-7's to the tenth of a picosecond, and
the gate's loads read up to 61.6 ps at SS, so the tree cells had not moved
and the net is routed again for another reason. The route stage keeps the
global route of every net before detailed routing.
