make-signoff-16: release 1.3 signed off
=======================================

The steps of ``make signoff`` for the lane, release 1.1's top and the
changed top ``vce_top_eco``, run by hand from an empty ``build/`` in the
order of ``flow/signoff.sh`` (8 threads for the lane, 4 for the tops), at
commit 8b03682. make-signoff-15 had stopped before the changed top's full
``signoff``, hand-off views, view check and flat clock agreement, and its
databases were no longer at hand, so every level was built again by the
same steps.

The build repeated make-signoff-15. The lane gave its released figures,
and ``signoff --record`` wrote the lane's rows of runs/signoff.csv unchanged.
Release 1.1's top came out at +8.4 ps setup at SS and +10.9 ps hold at FF
with 28,918 cells. The ECO's timing rounds gave the same figures as before:

.. code-block:: text

   round 0 on 7_patch.odb: setup -104.8 ps (SS -104.8, FF 210.0), hold 10.9 ps (SS 14.0, FF 10.9), worst slew slack -68.5%, worst capacitance slack 16.5% of the limit, extracted
   round 1 on 7_eco_round1.odb: setup -0.2 ps (SS -0.2, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), ...
   round 2 on 7_eco_round2.odb: setup 3.1 ps (SS 3.1, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), ...
   round 3 on 7_eco_round3.odb: setup 12.3 ps (SS 12.3, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), ...
   round 4 on 7_eco_round4.odb: setup 13.6 ps (SS 13.6, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), ...
   round 5 on 7_eco_round5.odb: setup 11.4 ps (SS 11.4, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), ...
   kept 7_eco_round4.odb

Steps
-----

.. code-block:: text

   lane_build               pass   1715 s
   lane_signoff             pass    796 s  SIGNOFF PASS vce_lane: 28 passed
   lane_floorplan           pass      5 s  floorplan and scan targets met
   lane_scan_sim            pass     61 s  SCAN SHIFT PASS
   lane_slvt                pass      2 s  SLVT SHARE PASS (11.64%)
   lane_clock               pass     95 s  CLOCK REPORT PASS
   lane_release             pass    874 s  SIGNOFF PASS vce_lane: 29 passed
   top_finish               pass   5250 s
   eco_src                  pass      4 s
   eco_bench                pass    304 s  20 passed, 0 failed
   eco_finish               pass   7313 s  (patch, five timing rounds, finish)
   eco_handoff              pass   3811 s  hand-off views of vce_top
   eco_table_pins           pass     14 s  1068 pins reached, 0 missed
   eco_floorplan            pass     12 s  floorplan and scan targets met
   eco_scan_sim             pass    818 s  SCAN SHIFT PASS
   eco_slvt                 pass     13 s  SLVT SHARE PASS (9.37%)
   eco_clock                pass    441 s  CLOCK REPORT PASS
   eco_signoff              pass   3034 s  SIGNOFF PASS vce_top_eco: 30 passed
   eco_flat_timing          pass    864 s  FLAT TIMING PASS
   eco_view_check           pass   1036 s  VIEW CHECK PASS
   eco_flat_clock           pass      1 s  FLAT CLOCK AGREEMENT PASS
   eco_reset_xcheck         pass      2 s  RESET XCHECK PASS

The release runs, each in its own output folder, are in
runs/release-1.3.rst. Release 1.1's top was built as the ECO's start only; its
``signoff`` and checks passed in make-signoff-15 and were not run again.

The changed top's sign-off
--------------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 271 s
   PASS  parasitics   3 of 3 items passed, 429 s
   PASS  electrical   13 of 13 items passed, 431 s
   PASS  slack        42 of 42 items passed, 431 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  rtl          6 of 6 items passed, 1749 s
   PASS  mutants      2 of 2 items passed, 2356 s
   PASS  drc          3 of 3 items passed, 3023 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS vce_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures, which ``--record`` wrote to runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (make-signoff-11)
     - Release 1.3 (make-signoff-16)
   * - Setup at SS, ``func`` and ``shift``
     - +25.4 ps, +60.8 ps
     - +13.6 ps, +72.7 ps
   * - Hold at FF
     - +11.0 ps
     - +10.9 ps
   * - Cells, cell area
     - 28,995, 4,091.6 um2
     - 29,007, 4,093.1 um2
   * - Cells synthesised
     - 21,003
     - 21,222
   * - Power on the virus load
     - 286.1 mW
     - 286.1 mW
   * - Static drop, VDD and VSS
     - 1.504%, 1.509% (a bump site every 25 um)
     - 1.833%, 1.877% (bumps 50 um apart, 18 a rail)
   * - Clock slew (``signoff``), port skew
     - 45.1 ps, 16.2 ps
     - 45.1 ps, 10.4 ps
   * - Coverage, lines and branches
     - 99.0%, 98.7%
     - 99.0%, 98.7%
   * - Sum of the max-delay bounds
     - 1 ns
     - 10.7 ns (``scan_en``'s 9.7 ns bound)

The ECO's goals hold: 212 cells added, 123 removed, 7 resized, 1 moved
(``_30544_``, in the frozen exceptions), 715 nets with new wires. The drop
maps per rail were drawn from the run's ir folder with
``scripts/ir_map.py --die 452.088 198.99``:

.. image:: release-1.3-top-ir.png
   :alt: Static drop of the changed top on VDD and VSS, worst 12.83 mV and 13.14 mV

Our checks
----------

Flat timing on the netlist and SPEF that ``signoff`` exported:

.. code-block:: text

   func   ss  setup  all     15.5 ps  TNS        0.0 ps  register to register     15.5 ps  ports     31.5 ps  PASS
   func   ff  hold   all     10.9 ps  TNS        0.0 ps  register to register     10.9 ps  ports     11.5 ps  PASS
   shift  ss  setup  all     69.4 ps  TNS        0.0 ps  register to register    687.0 ps  ports     69.4 ps  PASS
   shift  ff  hold   all     10.9 ps  TNS        0.0 ps  register to register     10.9 ps  ports     11.5 ps  PASS

The worst ``shift`` path at SS runs from ``dsp_rst_n`` to
``u_lane3/g_slice[0].u_slice.rst_n_reg`` (911.4 ps of arrival against the
reset's 1,000 ps bound). The flat clock report:

.. code-block:: text

   func ss  dsp_clk  sinks  18794  insertion   498.3 to   556.0 ps  skew   57.8 ps  (limits 595, 100)  PASS
   func ss  clock slew: worst 52.8 ps at u_lane0/g_slice[0].u_slice.coeff_error[29]_reg/CLK, 0 of 29268 pins over 60.0 ps  PASS
   func tt  dsp_clk  sinks  18794  insertion   371.8 to   420.2 ps  skew   48.4 ps  (limits 595, 100)  PASS
   func ff  dsp_clk  sinks  18794  insertion   296.0 to   343.2 ps  skew   47.2 ps  (limits 595, 100)  PASS

The view check compared the changed top's hand-off views and the lane's with
flat timing at every lane pin and top port, and passed at every corner in
both modes, at most 2.7 ps optimistic and 2.0 ps pessimistic against our
bounds of 3 and 15 ps:

.. code-block:: text

   func ss  VIEW CHECK PASS: lane vce_lane_ss.lib, top vce_top_ss.lib, clock ramp 25 ps
   func tt  VIEW CHECK PASS: lane vce_lane_tt.lib, top vce_top_tt.lib, clock ramp 20 ps
   func ff  VIEW CHECK PASS: lane vce_lane_ff.lib, top vce_top_ff.lib, clock ramp 15 ps
   shift ss  VIEW CHECK PASS: lane vce_lane_shift_ss.lib, top vce_top_shift_ss.lib, clock ramp 25 ps
   shift tt  VIEW CHECK PASS: lane vce_lane_shift_tt.lib, top vce_top_shift_tt.lib, clock ramp 20 ps
   shift ff  VIEW CHECK PASS: lane vce_lane_shift_ff.lib, top vce_top_shift_ff.lib, clock ramp 15 ps

Its row in signoff/pending goes. The flat clock agreement found the same
clock arrival at the five spot pins in both modes at every corner, and the
four-state reset check on the patched RTL passed.

Hand-off views of the changed top
---------------------------------

``make LEVEL=vce_top_eco handoff`` wrote these files
(``build/vce_top_eco/handoff/SHA256SUMS``). The lane's are release 1.1's
design built again.

.. code-block:: text

   f8b011f2274df0499ad9763be1d9cac4a5b6a0cc00ffd40f80916a2aab9458e4  vce_top.func.sdc
   db34e142495d18bd95222f566daedd3884bc2c2e4b25ebc622284a5b1144ef27  vce_top.gds
   c15bf9bfb34f2228bd7872d5995d57a775bf616dc6b642b8dfefeeebaaa2abeb  vce_top.lef
   14058d9958a08a94b1c2c533046a1df798d2155bfe56b8e909b40ee3bff5cfcc  vce_top.shift.sdc
   4701b263072ca316d1ca8184e0f92783b8efcab114f927d15cd4e23776c2241c  vce_top.spef
   fdca6e248d5f66a713384e20ad3d12b14df051c5138d1356feea635fce6853a0  vce_top.v
   4e365120c3cdddd0038c95ab1de386191082108876ec78205b2c7fae2a470b36  vce_top_ff.lib
   df575c55498a3bec59f242bb948978c227f17f308b9722e522a5f7d529005a0d  vce_top_ff_early.lib
   6f2a2d4ad78a168d10466f9652712280ca7cb1cc9391e2688a18f6c43aed5fab  vce_top_shift_ff.lib
   87f0d6023648583a8603751da7bb1bb458fa0a5e2ca8258390494996ca817d84  vce_top_shift_ff_early.lib
   2492f3dc0cc510f1cd9003fd0ea7b21cf7f6c765ff5d929cd0ae7283f508e39f  vce_top_shift_ss.lib
   6225156ce9810f3680810bc01ec2db7275fa3f9e13061434476f4f8ce60b04da  vce_top_shift_ss_early.lib
   412fcfa372d754f9b3a78f1697f5f335bcc42f25c0bbe15895b5a4f1b7e2085a  vce_top_shift_tt.lib
   2658e9491f66299ef009a1358437a15a82876c87dcde94693fe477bc1d9e6d11  vce_top_shift_tt_early.lib
   d0c98cee1468f7b204ada1e62ab29dc7c9ed24f4c5bdd7c10967e4e9f027e179  vce_top_ss.lib
   8ede3cae2cef37836be7d1017b4652febdfebe603076cee9d346a2bbfbe80cb5  vce_top_ss_early.lib
   fee1dc9ceeb2468019217b4d45496155034d42d023d816b534dba50a57c68341  vce_top_tt.lib
   7b7b7c529312de2e60e222e6310944f89649455c6b5d3c4809470a4b32c4632e  vce_top_tt_early.lib

Not run
-------

- Release 1.1's top's own ``signoff``, flat timing and view check, and the
  checks' self tests (``own-checks-selftest``), which ``make signoff`` also
  runs.
