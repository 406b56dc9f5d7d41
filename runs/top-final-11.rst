top-final-11: clock chains above the lane signals' band
=======================================================

The top of the landed commit, at 4 threads from top-final-9's placement,
in a build folder of its own. Against top-final-10 two things changed:

- A load whose repeater chain would cross a table macro within 30 um of the
  macros' lower edge gets a chain even when its net is under the slew
  target, and that chain runs above the band, with its repeaters spread at
  most 40 um apart along the whole path (``flow/vce_top/cts.tcl``).
- The ECO stage repairs setup below 45 ps at SS (``SETUP_FLOOR``).

.. code-block:: text

   clock wires: 14 repeater chains
   lane trunk 4 and register tree 0 delay buffers: target 552.6 ps, sinks 201.6 to 546.1 ps
   tree balancing: 552 delay buffers, sinks 539.5 to 573.4 ps, target 552.6 ps

The longer chains raised the balancing target by 33 ps (519.1 ps in
top-final-9), and insertion with it.

Setup floor
-----------

With a floor of 20 ps the ECO stage resized two cells and stopped at
+21.6 ps, but flat timing missed by 13.4 ps at SS on the same path as
top-final-9, ``u_lane3/kxp_slice[0]_reg`` to
``u_table_builder.next_phase[2][3]_reg``. The lane register is clocked at
537.0 ps in the flat session. The top times the lane from its view, whose
clock-to-output starts at the lane's clock pin with an ideal ramp, so it
reads paths out of the lanes up to 35 ps early. With a floor of 45 ps the
ECO resized 17 cells (33 endpoints below it), the router finished with no
violations, and flat setup is +17.2 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-10
     - floor 20 ps
     - top-final-11 (floor 45 ps)
   * - Setup at SS, hold at FF (flow, extracted)
     - +34.5 ps, +11.2 ps
     - +21.6 ps, +6.3 ps
     - +48.8 ps, +6.3 ps
   * - Flat setup at SS, hold at FF
     - +11.2 ps, +11.2 ps
     - -13.4 ps, +6.3 ps
     - +17.2 ps, +6.3 ps
   * - ``make flat-timing``, both modes, SS, TT and FF
     - PASS
     - FAIL
     - PASS
   * - Flat insertion at SS
     - 481.9 to 545.2 ps
     - 509.1 to 580.1 ps
     - 509.1 to 580.2 ps
   * - Flat skew at SS, TT, FF
     - 63.3, 48.8, 43.2 ps
     - 70.9, 52.5, 41.2 ps
     - 71.0, 52.6, 41.3 ps
   * - Worst clock pin slew at SS, TT, FF
     - 75.2, 71.7, 71.0 ps
     - 49.3, 44.3, 44.1 ps
     - 49.3, 44.3, 44.1 ps
   * - ``make clock-report``, every corner and mode
     - FAIL
     - PASS
     - PASS
   * - Cells
     - 28,855
     - 28,935
     - 28,935

``signoff run`` ran on the floor-20 build: the lane gives SIGNOFF PASS and
the top passes 28 checks and fails ``record`` alone (setup slack 21.6 ps
against the 4.6 ps that make-signoff-4 recorded). ``signoff`` was not run on
top-final-11, which differs from it by the ECO's 17 resized cells. Neither
build has been through a clean ``make signoff``.

Insertion at SS now reaches 580.2 ps, 14.8 ps under the 595 ps limit.
