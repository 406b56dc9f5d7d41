vce32-lane-1: the first lane at 32 coefficients, and the top's drop
===================================================================

The derivative's lane (``make LEVEL=vce32_lane finish``, commit 3a1cbb0's
tree with the settings of ``flow/vce32_lane/level.mk``) ran every stage from
synthesis on release 1.2's lane grid, with M6 supply pairs every 5.4 um. The
top's floorplan drop analysis on this lane's abstract then failed, and the
lane was run again from its grid stage with pairs every 2.7 um.

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells
     - Utilization
   * - Placement (ideal clocks)
     - +48.9 ps
     - -53.6 ps
     - 33,301
     - 48.9%
   * - Clock tree, before repair
     - -6.0 ps
     - -57.8 ps
     - 34,478
     - 50.7%
   * - Clock tree, after repair
     - +13.2 ps
     - +11.8 ps
     - 38,360
     - 53.7%
   * - Routing, extracted
     - +19.2 ps
     - +10.6 ps
     - 39,857
     - 54.9%
   * - Final
     - +19.2 ps
     - +13.6 ps
     - 39,857
     - 54.9%

Routing ended with no overflow and no DRC. The worst path at placement is
the update stage of slice 7 (``product[0]`` through the 19-bit sum and the
clamp to ``u_ram.write_data``), as at 24; the repair after the clock tree
brought it to its margin, as it did at 24 (+84.4 ps placed, +16.2 ps after
the tree). The tree gives 212.0 to 264.4 ps at SS from the lane's pin to
its 4,814 sinks (52.4 ps spread), against 215.6 to 265.9 ps at 24, so the
38% more sinks added no level.

Top's drop at the floorplan
---------------------------

The top was synthesized and floorplanned in a scratch build on this lane's
placement abstract (516.24 x 215.19 um, as doc/derivative.rst derives), and
``flow/vce_top/ir_floorplan.tcl`` loaded each lane with the derivative's
estimate, the table macros with 5.4 mW and the top logic with 14 mW.

.. code-block:: text

   ir_floorplan: VDD fed at 704 points
   ir_floorplan: VSS fed at 640 points
   net worst_mv worst_pct limit_pct instance x y
   VDD 12.32 1.760 1.90 u_lane1 194.8320 65.9670
   VSS 13.18 1.883 1.90 u_lane0 68.2560 65.5830

.. list-table::
   :header-rows: 1

   * - Lane abstract
     - Lane load
     - VDD
     - VSS
   * - M6 pairs every 5.4 um
     - 85.5 mW
     - 1.760%
     - 1.883%
   * - M6 pairs every 5.4 um
     - 88 mW
     - 1.812%
     - 1.938% (fails)
   * - M6 pairs every 2.7 um
     - 85.5 mW
     - 1.207%
     - 1.309%

The worst points are the lanes' middles, where the analysis enters each
supply pin's current. The top's M7, M8 and M9 straps are at the widths the
deck allows with their minimum spacing, so the top's grid has no room to
grow. A second set of M6 straps in the lane, halfway between the first,
halves each pin's current and doubles the M7 crossings near the middle. The
third row used an abstract with those straps added by hand, only to measure
them. ``flow/vce32_lane/pdn.tcl`` now adds them to the derivative's lane, and
the lane runs again from its grid stage.

Not checked here: the lane's routing with the denser M6, and sign-off's drop
at either level.
