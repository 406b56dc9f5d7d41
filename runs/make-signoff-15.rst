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
