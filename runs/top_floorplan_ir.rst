Top floorplan drop analysis
===========================

Static drop of the top's grid at the first floorplan, before placement. Run on
the working tree of commit 1e95d01 with ``flow/vce_top/floorplan.tcl``,
``flow/vce_top/pdn.tcl``, ``scripts/bump_sources.py`` and
``flow/vce_top/ir_floorplan.tcl`` as added after it. The lane was a stand-in
abstract (108 x 108 um, M6 supply straps as announced in ``flow/README.rst``)
and the netlist a stub with the top's ports, so every figure is an estimate.

Loads: 40 mW on each lane, 2.5 mW on each table macro and 20 mW of top logic
spread over the 9,724 taps, 190 mW in all. Sources: 320 VDD and 288 VSS feed
points on M9, eight under each of the 40 VDD and 36 VSS bumps.

.. code-block:: text

   ir_floorplan: VDD fed at 320 points
   ir_floorplan: VSS fed at 288 points
   net worst_mv worst_pct limit_pct instance x y
   VDD 10.27 1.467 1.90 u_lane2 299.8080 60.3270
   VSS 11.80 1.685 1.90 u_lane0 63.9360 60.7110

The first run also spread the top estimate over the stub's unplaced cells, so
only two thirds of it reached the grid. The taps alone now carry it.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
   * - Top estimate partly on unplaced cells
     - 10.27 mV (1.47%)
     - 11.77 mV (1.68%)
   * - Top estimate on the taps
     - 10.27 mV (1.47%)
     - 11.80 mV (1.69%)

Both rails are within the top's 1.9%. The worst instances are lanes, and
``u_lane0`` on VSS is worst because no VSS bump column lies west of it. The
map is ``top_floorplan_ir.png`` (bump feed points in black, one colour per
instance, 0 to 13.3 mV).

The check was shown to fail on a limit of 1.5%:

.. code-block:: text

   Error: ir_floorplan.tcl, 117 ir_floorplan: drop over 1.5% on VSS

Not checked here: the drop inside a lane (the lane's own 0.5%), the drop at the
workload's power, and current density (ASAP7 gives no limits). PSM reports one
voltage for each lane, so the drop along a lane's straps is not resolved in
the map.
