top-final-7: word slots on their macro's pin side
==================================================

The top of commit 25eb791, in the working tree at 4 threads, on
lane-final-10's views and top-final-6's placement. Before the tree is built,
91 word slot registers that stood on the far side of their table macro (82
of port 1, 9 of port 2) are mirrored to the side that holds the macro's
pins.

.. code-block:: text

   word slots moved to their macro's pin side: 91
   clock wires: 6 repeater chains
   lane trunk 0 and register tree 3 delay buffers: target 480.6 ps, sinks 231.8 to 469.3 ps
   tree balancing: 448 delay buffers, sinks 467.8 to 497.3 ps, target 480.6 ps
   repair round 3: worst slew slack 13.1% of its limit
   detailed route violations: 0

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (own checks, files of the flow)
     - top-final-6
     - top-final-7
   * - Setup at SS, hold at FF (flow, extracted)
     - +31.7 ps, +3.0 ps
     - +27.7 ps, +3.1 ps
   * - Flat clock skew at SS, TT, FF (at most 100 ps)
     - 128.8, 105.2, 89.9 ps
     - 58.3, 45.9, 40.0 ps
   * - Flat insertion at SS (at most 595 ps)
     - 451.3 to 580.1 ps
     - 432.5 to 490.8 ps
   * - Clock pins over 60 ps at SS, TT, FF
     - 8, 7, 7 (worst 107.1 ps)
     - 2, 1, 1 (worst 83.7 ps, at ``clkbuf_0_fab_clk/A``)
   * - Flat setup at SS, hold at FF
     - -17.0 ps, +2.9 ps
     - **-82.3 ps**, +3.1 ps

The flat ``dsp_clk`` skew now meets 100 ps at every corner in both modes,
with the top's sinks inside the lanes' spread. Two misses are left.

Clock slew on ``fab_clk``'s root: the port drives the register tree's root
76 um away and a delay buffer 16 um away through the port's own driver
(``BUFx4`` in the SDC), 83.7 ps at SS. A buffer beside a clock port whose
loads lie more than 40 um away is the fix that follows; it is not in this
commit.

Flat setup: four kernel load paths into ``u_lane0`` miss at SS, the worst
``cmd_data[21]_reg`` to ``u_lane0/g_slice[0].u_slice.load_data[21]_reg`` at
-82.3 ps. Inside the lane the path runs through two ``HB4xp67`` delay cells
that the lane's hold repair put on its ``kld_data`` input (its minimum input
delay is -20 ps). The first one takes 360.4 ps, because the top's wire to
``u_lane0``, the lane farthest from the top's kernel I/O, reaches it with a
slow edge. In the lane alone, with a ``BUFx4`` driving the pin, the same
cell takes about 130 ps, and the top's own timing with the lane's view reads
+27.7 ps for the block. Delay cells are far more sensitive to their input
edge than buffers, so this came in with lane-final-10: top-final-5, on a
lane with buffers only, had +1.0 ps. The fix that follows is to keep delay
cells off the lane's input paths, or to give the lane's inputs the edge that
the top delivers. It was not made in this session.
