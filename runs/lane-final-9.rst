lane-final-9: clock taps per macro pin, clock gates sized, hold to 20 ps
=======================================================================

Two lane runs in the working tree, at 8 threads, from lane-final-7's
placement. lane-final-8 (commit 412e5eb) gave each kernel macro clock pin a
tap of its own and made the repair after global routing aim at 20 ps of hold.
lane-final-9 (commit e4e6bb7) added clock gates to the clock slew repair and
lowered its target from 50 to 45 ps.

Causes
------

lane-final-7 had six macro tap outputs at 61.6 to 68.0 ps of slew at SS
after routing. Each tap drove both clock pins of its macro, and the slew
repair saw under 50 ps on the placement estimate. With a tap per pin,
lane-final-8 had no macro pin over 60 ps, but three other pins were:

.. code-block:: text

   func ss  clock slew: worst 61.7 ps at clkbuf_split_0/A, 3 of 5678 pins over 60.0 ps  FAIL
   SLEW 61.289822 g_slice[5].u_slice.g_stage_gate[3].u_gate.u_icg/GCLK
   SLEW 61.328053 clkbuf_0_g_slice[5].u_slice.g_stage_gate[3].u_gate.gated_clk/A
   SLEW 61.727192 clkbuf_split_0/A

The net is driven by an ``ICGx2`` stage clock gate, which the placement
estimate put at 51.7 ps. The repair sized only buffers, so it left the gate
as it was. The repair now sizes clock gates up to ``ICGx5`` (never splits
them) and aims at 45 ps, since routed slew read up to 10 ps over the
estimate.

Hold at FF was +9.3 ps in lane-final-7, under the 10 ps floor: the global
route estimate had shown 10 ps or more, so no repair ran there, and
extraction took 6 ps. ``ROUTE_HOLD_MARGIN`` of 10 ps makes the repair after
global routing aim at 20 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-final-7
     - lane-final-8
     - lane-final-9
   * - Setup at SS, hold at FF
     - +41.5 ps, +9.3 ps
     - +25.6 ps, +14.7 ps
     - +25.6 ps, +14.8 ps
   * - Cells, cell area
     - 31,075, 3,918.6 um2
     - 32,388, 4,014.5 um2
     - 32,427, 4,017.5 um2
   * - Clock spread at SS (``make clock-report``)
     - 44.1 ps
     - 46.4 ps
     - 43.3 ps
   * - Clock pins over 60 ps at SS, TT, FF
     - 6, 0, 0
     - 3, 0, 0
     - 0, 0, 0 (worst 52.6 ps at SS)
   * - Static drop, VDD and VSS
     - 0.423%, 0.397%
     - not run
     - 0.423%, 0.397%
   * - Power at the virus load
     - 64.1 mW
     - 64.5 mW
     - 64.5 mW
   * - ``signoff``
     - PASS
     - FAIL on record only (cell area 2.4% over the recorded figure)
     - PASS, figures recorded

The hold repair to 20 ps added about 1,350 cells, most of them hold
buffers, and took 16 ps of setup. The setup path at SS is now
``g_slice[0].u_slice.u_ram.write_address[5]_reg`` to
``g_slice[1].u_slice.shift_in[42]_reg``.

``signoff run signoff/vce_lane.toml --record`` gave SIGNOFF PASS with 27
checks in the clone at e4e6bb7, where ``lock`` is not applicable. Our own
checks on lane-final-9:

.. code-block:: text

   func ss  dsp_clk  sinks   3752  insertion   219.5 to   262.9 ps  skew   43.3 ps  (limits 595, 100)  PASS
   func ss  clock slew: worst 52.6 ps at clkbuf_0_dsp_clk/A, 0 of 5678 pins over 60.0 ps  PASS
   func tt  clock slew: worst 40.5 ps at clkbuf_3_3_0_g_slice[0].u_slice.g_stage_gate[3].u_gate.gated_clk/A, 0 of 5678 pins over 60.0 ps  PASS
   func ff  clock slew: worst 40.1 ps at clkbuf_3_3_0_g_slice[0].u_slice.g_stage_gate[3].u_gate.gated_clk/A, 0 of 5678 pins over 60.0 ps  PASS
   CLOCK REPORT PASS
   lane_scan_sim   SCAN SHIFT PASS    scan flops 3740, on chains 3740, 2807 shift cycles
   lane_slvt       SLVT share 10.35% (limit 28.0%)
   lane_floorplan  FAIL utilization 56.8% outside 52.0 to 56.0%

What failed
-----------

The floorplan check of the final database failed: cells, taps and macros
fill 56.8% of the core, against 54% and our window of 52 to 56%. The hold
repair to 20 ps is the cause, and a lane with a hold margin of 10 ps after
the tree (in place of 15) came out the same (56.7%, +11.8 ps of hold). The
core cannot grow by the two rows that would be needed, since the outline
goal is 10,300 um2 and a core of 99.36 um would give 10,306 um2. The hold
buffers themselves were the next step: lane-final-10.
