vce32-top-1: the derivative top's clock tree
============================================

The first derivative top (``make LEVEL=vce32_top handoff`` in make
signoff-vce32 at commit 92d2955, on vce32-lane-2's views) was stopped after
its clock tree stage, when the lane had to run again (runs/vce32-lane-2.rst).
Its tree stage showed a target far above release 1.2's:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock dsp_clk
   [INFO CTS-0036]  inserted 38 delay buffers
   lane trunk 6 and register tree 0 delay buffers: target 625.1 ps (lane pins' ramp 21.2 ps), sinks 196.9 to 623.3 ps
   tree balancing: 646 delay buffers, sinks 558.6 to 642.0 ps, target 625.1 ps

At 24 the same step gave a target of 532.3 ps with three delay buffers on
the lane trunk. The target is the later of the lanes' mean sink arrival and
the register tree's latest sink. Here the register tree was the later, at
623.3 ps, so six delay buffers went onto the lane trunk and the lane pins
came to 340 ps. That is about 80 ps over the budget of doc/derivative.rst.

A walk back from the latest sinks showed where the time went. The path to
``u_export_collector.g_slice[0].u_gate.u_icg/CLK``, a sink that the top's
own balancing had not padded, runs through eleven of the tree builder's
delay buffers (``delaybuf_*_dsp_clk``, about 200 ps). The builder balances
the register tree against the subtrees behind the output stages' clock
gates, which stand below the lanes, 150 um and more from the band. Those
gates leave the builder's tree afterwards for the strip trunk
(doc/physical_top.rst, Clock tree), but the delay stays in every other
branch.

``flow/vce32_top/cts.tcl`` runs the top's tree script with the builder's
delay buffers on ``dsp_clk`` taken out right after the builder. The top's
own balancing then pads early subtrees to the lanes' arrival. A trial on the
same placement (scratch build, same lane views):

.. list-table::
   :header-rows: 1

   * - Figure, estimate at SS after the tree
     - vce32-top-1
     - Trial
     - Release 1.2's top at 24
   * - Builder's delay buffers on ``dsp_clk``
     - 38
     - 0 (38 removed)
     - 21
   * - Target, lane pins
     - 625.1 ps, 340 ps
     - 546.5 ps, 264 ps
     - 532.3 ps, 274 ps
   * - Top sinks
     - 531.8 to 601.6 ps
     - 464.4 to 533.3 ps
     - 485.1 to 512.2 ps
   * - Setup at SS, hold at FF
     - +13.9 ps, +0.2 ps
     - +10.6 ps, +6.0 ps
     - +10.2 ps (setup)

The flat clock report of the finished top judges the result against
595 ps and 100 ps.
