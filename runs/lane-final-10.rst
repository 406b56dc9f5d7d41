lane-final-10: delay cells for hold repair
==========================================

The lane of commit b658640, in the working tree at 8 threads, from
lane-final-7's placement. It differs from lane-final-9 only in the hold
repair, which may now use the platform's delay cells ``HB1xp67`` to
``HB4xp67``.

Cause
-----

lane-final-9 held 7,942 ``BUFx2_ASAP7_75t_R`` cells, about 580 um2 or 14% of
its cell area, nearly all of them hold buffers: every kernel macro input
carries 50 ps of hold uncertainty, and the flow repairs hold to 15 ps after
the tree and to 20 ps after global routing. The platform's dont-use list
bars every ``*xp*`` cell, and with it the delay cells. Hold repair now frees
them for its own call (``flow/common/hold.tcl``) and bars them again after.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-final-9
     - lane-final-10
   * - Hold buffers inserted after the tree, after global routing
     - 6,298, 571
     - 2,207, 1,055
   * - Cells, cell area
     - 32,427, 4,017.5 um2
     - 28,696, 3,868.1 um2
   * - Utilization (cells, taps and macros)
     - 56.8%
     - 55.3%
   * - Setup at SS, hold at FF (``signoff``)
     - +25.6 ps, +14.8 ps
     - +14.6 ps, +11.6 ps
   * - Clock spread at SS, worst clock slew at SS
     - 43.3 ps, 52.6 ps
     - 44.3 ps, 50.4 ps
   * - Static drop, VDD and VSS
     - 0.423%, 0.397%
     - 0.423%, 0.397%
   * - Power at the virus load
     - 64.5 mW
     - 63.1 mW
   * - SLVT share
     - 10.35%
     - 11.70%

Setup lost 11 ps: the worst path at SS now runs through a ``HB4xp67``
(129.6 ps) that mends the hold of the same path, from
``g_slice[0].u_slice.u_ram.write_address[1]_reg`` to
``g_slice[1].u_slice.shift_in[44]_reg``.

``signoff run signoff/vce_lane.toml --record`` gave SIGNOFF PASS with 27
checks in the clone at b658640 (``lock`` not applicable there). Our own
checks:

.. code-block:: text

   func ss  dsp_clk  sinks   3752  insertion   216.8 to   261.1 ps  skew   44.3 ps  (limits 595, 100)  PASS
   func ss  clock slew: worst 50.4 ps at clkbuf_0_dsp_clk/A, 0 of 5678 pins over 60.0 ps  PASS
   CLOCK REPORT PASS
   SCAN SHIFT PASS    scan flops 3740, on chains 3740, 2807 shift cycles
   SLVT share 11.70% (limit 28.0%)
   chains {'dsp_clk': [935, 935, 935, 935]}, 3740 scan flops
   floorplan and scan targets met

.. image:: lane-final-10.png
   :alt: The routed lane, its cells coloured by slice
