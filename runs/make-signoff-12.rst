make-signoff-12: release 1.x with the slave's fixes, partly run
===============================================================

The 24-coefficient product takes four changes: the register slave refuses
with ERROR a transfer sampled before it leaves reset, ``STATUS[1]`` counts a
``LANE_CTL`` write in its last data-phase cycle (``eco/rtl_ahb.patch``, runs
``fab_first`` and ``ctl_status`` in ``eco/tb_ahb.patch``), the shift SDCs
count their port budgets from the mean over every register, and the drop
analysis has its bumps 50 um apart whatever their nets. The slave's fixes join
revision 2's counter clear in the ECO on release 1.1's routed top
(``vce_top_eco``), so the released floorplan, pins and clock tree stay.

Sources and bench
-----------------

The slave keeps its flop count (159 flops in a synthesis of the module alone
before and after). Both new runs fail on revision 2 and pass with the fix:

.. code-block:: text

   CHECK FAIL at 10609.5 ns, dsp_clk cycle 10610: write 018 at fabric edge 4 after the fabric reset: response 0, expected 1
   CHECK FAIL at 121.5 ns, dsp_clk cycle 122: STATUS right behind a write of 00000001 to 010: got 00000000 expected 00000002

The patched bench passes all 20 runs (``eco_bench``, 467 s), and the
derivative's copy all 20 at 32.

Shift reference
---------------

With ``scan_en`` held at the scan flops' SE pins, the timer passes the clock
through every clock gate when ``at_mean_arrival`` chooses its reference. The
clock gates' SE pins are then timed from ``scan_en``, which has a delay on each
clock in the top's shift SDC and is timed to that clock's gates only. The
first form timed it against ``dsp_clk`` alone, and the crossing bound counted
the DSP tree's latency into the fabric side's gates (-866 ps of shift setup
at the top's tree stage, +144.5 ps once mended, commit bc2bf7b). The lane's
sign-off counts three exceptions instead of two and 16,221 timed endpoints
instead of 16,170 (the gates' SE pins), with its other figures unchanged.

Bumps
-----

The floorplan drop analysis of the top's grid (``make LEVEL=vce_top
ir-floorplan``, our own estimate with 63 mW a lane) gives, with 18 bumps a
rail instead of 36:

.. code-block:: text

   net worst_mv worst_pct limit_pct instance x y
   VDD 12.80 1.829 1.90 u_lane0 60.1560 57.8670
   VSS 13.14 1.877 1.90 u_lane3 391.9320 57.4830

The same analysis gave 1.47% and 1.69% with the earlier bumps, and sign-off
then gave 1.504% and 1.509%. The M9 straps of release 1.x's die keep their
place.

Build
-----

.. code-block:: text

   lane_build               pass    129 s
   lane_signoff             pass   1001 s  SIGNOFF PASS vce_lane: 28 passed
   lane_scan_sim            pass    171 s  SCAN SHIFT PASS
   lane_slvt                pass      3 s  SLVT SHARE PASS
   lane_clock               pass    217 s  CLOCK REPORT PASS
   eco_bench                pass    467 s

The lane gives release 1.1's figures (23,705 placed and 28,844 final cells,
setup +14.7 ps at SS, hold +12.4 ps at FF, 63.1 mW, drop 0.423%). Release
1.1's top was built again through its ECO stage with the same figures as
released (+8.4 ps setup at SS, +10.9 ps hold at FF, 28,918 cells, no overflow,
no DRC). The patch of the changed top found:

.. code-block:: text

   endpoints compared 5477
   endpoints changed 524
   cells added 123
   cells removed 42
   endpoints patched by substitution 507

Not run
-------

The changed top's timing rounds, finish and views, its sign-off and our own
checks on it, the top's views and checks, and the flat checks were not run:
the session's time went to the derivative's build (runs/make-signoff-vce32-2.rst).
The top's shift SDC changed after the top's layout stages, which read it only
for their shift reports, so ``make signoff`` will build the top's stages again
from placement. Release 1.2 (runs/release-1.2.rst) stays the last signed-off
build of the 24-coefficient product.
