top-final-6: the top on lane-final-10, clock on M5 to M7
========================================================

The top of commit d89e4c8, in the working tree at 4 threads, on the views of
lane-final-10. Against top-final-5 it has hold repair with delay cells, a
clock slew target of 45 ps that sizes clock gates too, clock nets routed on
M5 to M7, and subtrees delayed only when they are 35 ps early. The same
commit's scripts are those of make-signoff-3.

.. code-block:: text

   clock wires: 9 repeater chains
   lane trunk 0 and register tree 0 delay buffers: target 513.2 ps, sinks 202.4 to 502.7 ps
   tree balancing: 552 delay buffers, sinks 501.1 to 526.6 ps, target 513.2 ps
   repair round 1: worst slew slack -126.0% of its limit
   repair round 3: worst slew slack 13.2% of its limit
   detailed route violations: 0

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (own checks, files of the flow)
     - top-final-5
     - top-final-6
   * - Setup at SS, hold at FF (flow, extracted)
     - +17.7 ps, +0.4 ps
     - +31.7 ps, +3.0 ps
   * - Cells
     - 29,438
     - 27,891
   * - Flat clock skew at SS, TT, FF
     - 115.6, 98.9, 88.8 ps
     - 128.8, 105.2, 89.9 ps
   * - Flat insertion at SS
     - 440.5 to 556.2 ps
     - 451.3 to 580.1 ps
   * - Clock pins over 60 ps at SS, worst
     - 19, 100.1 ps
     - 8, 107.1 ps
   * - Flat setup at SS, hold at FF
     - +1.0 ps, +0.4 ps
     - -17.0 ps, +2.9 ps

Cause of the skew
-----------------

Every dsp_clk sink of the top and the lanes lies within 451 to 508 ps at SS,
except the word slots of ``u_table_port2``, up to 580 ps. Their clock gate's
tree has loads on both sides of the table macro ``u_table_store2`` (x = 273.0
to 289.7 um): ``clkbuf_2_3_0_u_table_port2.slot0_clk`` at x = 269.8 um drives
delay buffers at 292.8 and 310.3 um, and its routed net gives them 105 to
107 ps of slew. The macro covers M1 to M4, and its own grid takes a share of
M5 and M6, so the net runs round it. top-final-5 had the same fault on
another net of the same port (``clkbuf_leaf_3_dsp_clk``, 100 ps). Of the
256 word slot registers of each port, port 2 has 10 on the far side of its
macro from the rest, port 1 has 82, and ports 0 and 3 none. Why port 1's
split trees routed well and port 2's did not was not found.

The fix that follows from this is in the placement, not the tree: every
word slot of a port on one side of its macro, or a tree for each side. A detour round the macro's foot would add some 80 ps to
every sink, because the balancing brings the whole block to its latest
sink, and the insertion is already 580 ps at SS against 595 ps.

Cause of the setup miss
-----------------------

The flat setup miss is ``u_table_builder.written[0][15]_reg`` to
``u_lane0/ctl_adapt_q_reg``, a top register to a lane's input register,
-17.0 ps at SS, where the top's own timing with the lane's view reads
+31.7 ps. It was not analysed further.
