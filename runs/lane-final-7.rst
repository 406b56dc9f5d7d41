lane-final-7: the lane of make-signoff-2
========================================

The lane built by ``make signoff`` in a clean checkout of commit 81b61cf
(runs/make-signoff-2.rst), at 8 threads. Later commits change files in the
lane's stage keys (``flow/common/clock_slew.tcl``, ``flow/common/route.tcl``,
the Makefile), but only in rules that do not act on the lane: the trunk rule
names the top's trunk buffers, and the route margins keep the lane's 5 ps.
A rebuild at a later commit reruns the lane from the clock tree on and is
expected to give the same database.

Against lane-final-4 it has the grid keep-out of half the placement halo
round the kernel macros, macro taps three tree levels down, the clock slew
repair, delay buffers in front of the macro taps, a hold floor of 10 ps, and
no ``optimize_mirroring``.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-final-4
     - lane-final-7
   * - Setup at SS, hold at FF (``signoff``)
     - +43 ps, +1 ps
     - +41.5 ps, +9.3 ps
   * - Cells, cell area
     - 27,801, 3,674.9 um2
     - 31,075, 3,918.6 um2
   * - Utilization, SLVT share
     - 53.3%, 12.1%
     - 55.8%, 10.8%
   * - Clock spread at SS, TT, FF (``make clock-report``)
     - 91.0, not recorded, 65.4 ps
     - 44.1, 36.5, 32.9 ps
   * - Clock pins over 60 ps at SS, TT, FF
     - not measured
     - 6, 0, 0
   * - Static drop, VDD and VSS
     - 0.423%, 0.444%
     - 0.423%, 0.397%
   * - Power at the virus load
     - 62.9 mW
     - 64.1 mW

``signoff run signoff/vce_lane.toml --record`` gave SIGNOFF PASS with 27
checks, and our own checks gave:

.. code-block:: text

   lane_scan_sim   SCAN SHIFT PASS    scan flops 3740, on chains 3740, 2807 shift cycles
   lane_floorplan  floorplan and scan targets met, utilization 55.8%
   lane_slvt       SLVT share 10.80% (limit 28.0%)
   lane_clock      CLOCK REPORT FAIL
   func ss  dsp_clk  sinks   3752  insertion   223.2 to   267.3 ps  skew   44.1 ps  (limits 595, 100)  PASS
   func ss  clock slew: worst 68.0 ps at clkbuf_macro_3/Y, 6 of 5642 pins over 60.0 ps  FAIL

The six pins are the outputs of the six macro taps, as in lane-final-6.
Each tap is a ``BUFx24`` driving both clock pins of its macro, and the slew
repair saw less than its 50 ps target on the placement estimate, so it never
reached the split. Sign-off's own clock slew check, at TT, passes with
38.2 ps.

Hold at FF is +9.3 ps against the floor of 10 ps. The route stage's repair
reached 9.2 ps and the ECO (140 cells) 9.3 ps. The worst path at FF is a
scan shift path between slices (``g_slice[2]...shift_in[18]_reg/QN`` to
``g_slice[1]...shift_in[63]_reg/SI``), which signoff times in both modes. Flat timing at the top reads the lane's hold with the top's clock
driver.

The 2,800 cells above the ECO's count in lane-final-4 are hold buffers for
the floor and the stronger, split tree.

.. image:: lane-final-7.png
   :alt: The lane after routing and fill, cells coloured by slice (lane-final-7)

.. image:: vce_lane_ir.png
   :alt: Static drop of the lane on VDD and VSS at 64.1 mW, worst 2.96 mV and 2.78 mV at kernel macros

The drop maps come from ``signoff``'s ``ir`` run on the activity of the
workload's sample run between ``FIGURE virus_start_ns`` (48,639.5 ns) and
``FIGURE virus_end_ns`` (51,141.8 ns), with 100% of 93,358 pins annotated:
every lane takes a sample every cycle with random symbols and full-scale
error, the builder runs and every macro is accessed in every cycle that the
function allows. The kernel macros count at their Liberty power plus the
specified 1.5 mW (42.1 mW of the 64.1 mW), with typical-only timing, so the
power and drop are estimates.
