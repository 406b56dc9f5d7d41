lane-checks: refused inputs
===========================

The stages must stop on a constraint that matches nothing, an unconstrained
endpoint, an illegal macro placement and an unconnected supply pin.
``make selftest`` runs the floorplan or grid stage of the lane on four bad
inputs, each from the good netlist and floorplan, and expects each to fail
with its own message:

.. code-block:: text

   PASS unmatched: Error: floorplan.tcl, 5 2 warnings while reading .../unmatched/func.sdc:
   PASS unconstrained: Error: floorplan.tcl, 22 constraints of floorplan are incomplete, see .../floorplan_check_setup.rpt:
   PASS macro: Error: floorplan.tcl, 22 illegal macro placement:
   PASS supply: Error: pdn.tcl, 15 2 supply pins are not on a supply net: stray_tap/VDD stray_tap/VSS
   4 passed, 0 failed

The bad inputs are a ``set_false_path`` to a port that does not exist, the
SDC without the north output delays, a second macro moved onto the first, and
a tap cell added after the global connection rules were cleared.

``scripts/check_floorplan.py`` was shown failing on a copy of the placed
lane (lane-place-2) with one north macro turned to ``R0`` and the pin of
``smp_valid`` moved into the core, and once more with a line of garbage added
to ``floorplan.plan``:

.. code-block:: text

   FAIL .../floorplan.plan:7: unparsed line 'garbage line here'
   1 failed

   FAIL g_slice\[0\].u_slice.u_ram.u_macro (R0) is neither half of a face-to-face pair (MY then R0) nor the row's last, single macro (R0)
   FAIL g_slice\[1\].u_slice.u_ram.u_macro (R0) is neither half of a face-to-face pair (MY then R0) nor the row's last, single macro (R0)
   FAIL 860 cells in macro keep-outs of 1.08 um, first: _28887_ in the keep-out of g_slice\[0\].u_slice.u_ram.u_macro
   FAIL pin smp_valid is on neither the north nor the south edge
   4 failed

On the good database it reports the core, the chains and passes:

.. code-block:: text

   core 114.48 um square, utilization 48.4%
   chains {'dsp_clk': [1203, 1204, 1203, 1204]}, 4814 scan flops
   floorplan and scan targets met

Not covered: the selftest does not yet run the placement stage, whose checks
after global placement are the same procedures.
