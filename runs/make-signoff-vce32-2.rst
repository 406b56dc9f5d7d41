make-signoff-vce32-2: release 2.0's second build
================================================

The second build of the derivative at 32 coefficients, from an empty
``build/`` on a new machine. It carries the register slave's fixes and the
shift and bump changes that release 1.x takes as well (runs/make-signoff-12.rst),
and three changes aimed at make-signoff-vce32-1's open items:

- the ECO stage's slew round also takes clock nets (commit b17f8bf), for the
  lane's 60.4 ps at SS on one trunk pin;
- the top's register tree aims 40 ps later (``LANE_TREE_OFFSET`` 75 in
  ``flow/vce32_top/level.mk``, commit c9d5757), because vce32-top-3's flat
  clock report found the top's sinks from 439.7 ps where its tree stage had
  them from 495.0 ps;
- the top's ECO stage ends with the slew round (commit 49d051d, first run
  here), for the two table port nets over 320 ps.

How it ran
----------

``make LEVEL=vce32_lane handoff`` built the lane first, then
``make signoff-vce32`` ran in the same build. The top's tree stage then read
-1,178 ps of shift setup from ``scan_en`` to the fabric side's clock gates: the
new shift SDC timed ``scan_en`` against ``dsp_clk`` alone, and the crossing
bound counted the DSP tree's latency into the fabric gates. The top's shift
SDC was mended while the top was routed (commit bc2bf7b). The flow reads that
file at the layout stages only for their shift reports, so the layout went on,
but the stamps of the top's stages now carry the earlier file's key. The
script was stopped there and its remaining steps were run by hand, with
``check-final`` run as ``make LEVEL=vce32_top check-final FINAL_STAGE=``.

Results
-------

.. code-block:: text

   sources                  pass     21 s
   bench                    pass    619 s    (20 runs at 32)
   lane_signoff             pass   1115 s  SIGNOFF PASS vce32_lane: 28 passed
   lane_scan_sim            pass    213 s  SCAN SHIFT PASS
   lane_slvt                pass      5 s  SLVT SHARE PASS
   lane_clock               pass    246 s  CLOCK REPORT PASS

The lane's clock report now passes at every corner and mode:

.. code-block:: text

   clock clknet_1_0__leaf_dsp_clk_regs clkbuf_1_0__f_dsp_clk_regs BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL: 60.4 ps -> 57.5 ps
   func ss  dsp_clk  sinks   4830  insertion   211.4 to   277.5 ps  skew   66.0 ps  (limits 595, 100)  PASS
   func ss  clock slew: worst 57.5 ps at clkbuf_leaf_6_dsp_clk_regs/A, 0 of 7376 pins over 60.0 ps  PASS

The top's tree stage padded to the new target, and the route stage ended with
no overflow and no DRC:

.. code-block:: text

   lane trunk 0 and register tree 0 delay buffers: target 572.9 ps (lane pins' ramp 20.1 ps), sinks 188.1 to 572.9 ps
   tree balancing: 696 delay buffers, sinks 508.8 to 596.4 ps, target 572.9 ps

The top's ECO stage then stopped in OpenROAD's setup repair on the global
routes, before any of the new rounds ran:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold13056/Y' and net 'net13055' at grid (297825, 144495): found route to 1 pins, exp
   Error: eco.tcl, 49 RSZ-0074

.. list-table::
   :header-rows: 1

   * - Top stage
     - vce32-top-3
     - vce32-top-4 (this build)
   * - Tree stage, setup at SS / hold at FF
     - (target 537.8 ps, sinks 495.0 to 532.8 ps)
     - +17.0 / +5.9 ps (target 572.9 ps, sinks 508.8 to 596.4 ps)
   * - Route stage, extracted, setup at SS / hold at FF
     - -23.5 ps at SS
     - -44.5 / -9.7 ps, shift setup +134.3 ps
   * - ECO stage
     - +24.5 ps, then +27.2 ps after a swap
     - stopped, RSZ-0074

Not run
-------

The top's ECO stage, finish, views, signoff, flat timing, flat clock report
and view check. The session's time ran out before the ECO stage could be
mended and run again, so the top's open items of make-signoff-vce32-1 stand,
measured on vce32-top-3, and whether the later tree target brings the flat
skew under 100 ps is not known.
