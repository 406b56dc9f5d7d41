make-signoff-15: scan_en bound, ECO slew repair and rerouted nets
=================================================================

The steps of ``make signoff`` for release 1.x after make-signoff-14, run by
hand on its build in the order of ``flow/signoff.sh`` (4 threads for the
top), at commit b7a1642. The lane did not change, so its build, views and
sign-off are make-signoff-14's. Release 1.1's top was built again from
placement, because the shift SDC is in its stage keys, and the changed top
``vce_top_eco`` from its patch.

Shift bound on scan_en
----------------------

make-signoff-14's flat timing failed in ``shift`` at SS by -805.3 ps from
``scan_en`` to the lanes' clock gates. The SDC's 3 ns bound,
``set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_en] -to
[get_clocks dsp_clk]``, was meant for the paths to the other clock's gates,
but it takes the paths within one clock too. The port's buffered net reaches
the lanes' gates some 2.9 ns after the port at SS:

.. code-block:: text

   Startpoint: scan_en (input port clocked by dsp_clk)
   Endpoint: u_lane0/g_slice[4].u_slice.g_stage_gate[1].u_gate.u_icg
                         300.0  817.9 v input external delay
   ...
                            -805.3   slack (VIOLATED)

``scan_en`` is set by the tester between shifts and held through them, so
the bound is now one shift period less the setup uncertainty (9.7 ns),
whichever clock launches the path. Within one clock it is tighter than the
path's own check by the capture latency. The flow times only the functional
SDC, so the top's database came out as before: the ECO's first timing round
read the same -104.8 ps at SS on its patch as make-signoff-14's did.

Slew on the patch gates
-----------------------

make-signoff-14's changed top had 66 pins over the 320 ps slew limit at SS,
all on one net:

.. code-block:: text

   eco_cell_5/B                            0.320000    0.416706   -0.096706 (VIOLATED)
   eco_net_84: driver eco_cell_84/Y NOR2x1_ASAP7_75t_R, 34 pins

The patch copies gates from the synthesis of the changed RTL, which is
not buffered for its loads, and the ECO's rounds ran only ``repair_timing``
and ``repair_hold``. On the patch, the flow's extraction gave 98 pins over
the limit (worst 539.2 ps at ``_31139_/A2``). Each round now runs
``repair_design`` while a slew or load is within 10% of its limit
(``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``), and a round with one over its
limit is never kept. The flow's extraction and ``signoff`` gave the same
416.7 ps at the worst pin, so 10% is ample.

A trial of the changed ``flow/eco/repair.tcl`` on make-signoff-14's patch,
in a scratch folder:

.. code-block:: text

   round 0 on 7_patch.odb: setup -104.8 ps (SS -104.8, FF 210.0), hold 10.9 ps (SS 14.0, FF 10.9), worst slew slack -68.5%, worst capacitance slack 16.5% of the limit, extracted
   round 1: 16 cells new or resized to another footprint, 29 nets touched
   round 1 on 7_eco_round1.odb: setup -0.2 ps (SS -0.2, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), worst slew slack 34.6%, worst capacitance slack 15.6% of the limit, extracted
   round 2: 0 cells new or resized to another footprint, 126 nets touched
   round 2 on 7_eco_round2.odb: setup 3.1 ps (SS 3.1, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), worst slew slack 34.6%, worst capacitance slack 16.5% of the limit, extracted
   round 3: 1 cells new or resized to another footprint, 123 nets touched
   round 3 on 7_eco_round3.odb: setup 12.3 ps (SS 12.3, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), worst slew slack 34.6%, worst capacitance slack 16.5% of the limit, extracted

Round 2 and 3 show the nets that make-signoff-14 left unrouted: their
repair changed no footprint, but 126 and 123 nets had lost their wires,
and the script routed them again. Setup still gained 9 ps in round 3, so
the build allows five rounds (``ECO_ROUNDS``).

Release 1.1's top
-----------------

.. code-block:: text

   top_finish               pass   5332 s
   top_signoff              pass   3453 s  SIGNOFF PASS vce_top: 29 passed
   flat_timing              pass    822 s  FLAT TIMING PASS
   top_scan_sim             pass    806 s  SCAN SHIFT PASS
   view_check               pass   1106 s  VIEW CHECK PASS
   flat_clock               pass      1 s  FLAT CLOCK AGREEMENT PASS
   reset_xcheck             pass      1 s  RESET XCHECK PASS

``signoff`` gave the released figures again (+8.4 ps setup at SS, +10.9 ps
hold at FF, 286.1 mW, 19,061 timed endpoints); only the sum of the
max-delay bounds changed (4 to 10.7 ns). Flat timing in both modes:

.. code-block:: text

   func   ss  setup  all     10.3 ps  TNS        0.0 ps  register to register     10.3 ps  ports     23.9 ps  PASS
   func   ff  hold   all     10.9 ps  TNS        0.0 ps  register to register     10.9 ps  ports     14.4 ps  PASS
   shift  ss  setup  all     71.2 ps  TNS        0.0 ps  register to register    745.7 ps  ports     71.2 ps  PASS
   shift  ff  hold   all     10.9 ps  TNS        0.0 ps  register to register     10.9 ps  ports     14.4 ps  PASS

The worst shift setup path is now ``dsp_rst_n`` to a lane's reset register,
under the reset's 1 ns bound of the shift SDC.

Changed top
-----------

The patch was make-signoff-14's (582 endpoints changed, 204 cells added, 123
removed), and the rounds repeated the trial and went on:

.. code-block:: text

   round 4 on 7_eco_round4.odb: setup 13.6 ps (SS 13.6, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), worst slew slack 34.6%, worst capacitance slack 16.5% of the limit, extracted
   round 5: 0 cells new or resized to another footprint, 104 nets touched
   round 5 on 7_eco_round5.odb: setup 11.4 ps (SS 11.4, FF 215.2), hold 10.9 ps (SS 14.0, FF 10.9), worst slew slack 34.6%, worst capacitance slack 16.5% of the limit, extracted
   floor missed after 5 rounds
   kept 7_eco_round4.odb

Round 4 is kept at +13.6 ps of setup at SS, under the flow's 20 ps floor
and over ``signoff``'s 0. The final database has 29,007 cells
(4,093.1 um2, 56.8%, 9.4% SLVT), +72.7 ps of setup at SS in ``shift``.

``signoff --only frozen,goals`` found one moved cell: ``_30544_``, which a
round widened from AND2x2 to AND2x4, and which legalization then moved by
0.216 um. It is now in the frozen exceptions with its reason, and the goals
follow this run: 212 cells added, 123 removed, 7 resized, 1 moved, 715 nets
with new wires.

A partial ``signoff`` on the final database (before the frozen exception
was added):

.. code-block:: text

   FAIL  frozen       placement: 1 changes: _30544_ (was 211.41 131.49 MX, is 211.194 131.49 MX)
   FAIL  parasitics   pending/*: nothing fails under the pending row vce_top_eco:parasitics: remove the row
   FAIL  electrical   pending/*: nothing fails under the pending row vce_top_eco:electrical: remove the row
   SIGNOFF FAIL vce_top_eco (not signed off): 8 passed; failed: frozen, parasitics, electrical

Every other item of the checks run (equiv, rtl, slack, sdc, exceptions,
constrained, clocks, corners) passed. Setup is +13.6 ps at SS in ``func`` and
+72.7 ps in ``shift``, hold +10.9 ps at FF, clock slew 45.1 ps. With the
exception, ``--only frozen,goals`` passes frozen and every goal that such a
run measures. The two pending rows went.

Our checks on the changed top, with flat timing on the netlist and SPEF
that the partial run exported:

.. code-block:: text

   func   ss  setup  all     15.5 ps  TNS        0.0 ps  register to register     15.5 ps  ports     31.5 ps  PASS
   func   ff  hold   all     10.9 ps  TNS        0.0 ps  register to register     10.9 ps  ports     11.5 ps  PASS
   shift  ss  setup  all     69.4 ps  TNS        0.0 ps  register to register    687.0 ps  ports     69.4 ps  PASS
   shift  ff  hold   all     10.9 ps  TNS        0.0 ps  register to register     10.9 ps  ports     11.5 ps  PASS
   func ss  dsp_clk  sinks  18794  insertion   498.3 to   556.0 ps  skew   57.8 ps  (limits 595, 100)  PASS
   func ss  clock slew: worst 52.8 ps at u_lane0/g_slice[0].u_slice.coeff_error[29]_reg/CLK, 0 of 29268 pins over 60.0 ps  PASS
   eco_slvt_k               pass      9 s  SLVT SHARE PASS
   eco_reset_k              pass      2 s  RESET XCHECK PASS
   eco_scan_k               pass    778 s  SCAN SHIFT PASS

Not run on the changed top before the session's end: the full ``signoff``
run (its power, drop, DRC, LVS, bench on the netlist and the rest), its
hand-off views (still being written), the view check, the flat clock
agreement and the release run. ``.ci/run`` in a clean clone of commit
907ee54, with an empty HOME, passed 17 of 17 steps.
