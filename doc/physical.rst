Physical design of vce_lane
===========================

The lane is a square hard partition, placed four times in the top
(``u_lane0`` to ``u_lane3``). At ``NUM_COEFFS`` = 24 its die is
100.44 x 100.44 um, with the core inset by 1.08 um. Six kernel macros stand
in two rows, one along the north core edge and one along the south, and the
lane's logic fills the band between them and the channels between the macros.
Signals route on M2 to M6, the supply pins are M6 straps, and the top crosses
the lane on M7. The top's own plan is in :doc:`physical_top`, and the flow
that builds both levels is described in ``flow/README.rst``.

Figures in this note come from the run records in ``runs/``, named in
brackets. Each record names the synthesis key of the RTL it ran on. Figures
of the released lane come from release 1.1 (make-signoff-10), whose lane
database is byte-identical to make-signoff-9's.

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and flattens the lane. Flops are
mapped to LVT ``DFFHQN`` cells, and ``DFFHQx4``, which has no scan twin, is
barred. ABC maps the logic for delay against the 1000 ps period at SS, from
LVT, RVT and SLVT cells. The adders get no adder map: with the platform's map
of full and half adders, the update add became a ripple of 41 ``FAx1`` and
``HAxp5`` cells and the lane missed setup by 759 ps after global placement
(lane-addmap-1), although it had 26% fewer cells. Register names are kept
(``g_slice[7].u_slice.e_step_q[7]_reg``) for equivalence and the scan reports.
SLVT cells are 11.6% of the lane's cells in release 1.1, against a limit of
28%. We did not try keeping the slices' hierarchy, since the flat netlist met
timing.

Floorplan
---------

Core size
~~~~~~~~~

We size the core so that standard cells, taps and macros fill 54% of it on
the final database. The synthesized area is the base, and we allow 28% of
growth for scan flops, the clock tree, hold buffers and repair:

.. list-table::
   :header-rows: 1

   * - Item
     - Area at 24 (um2)
     - Area at 32 (um2)
   * - Standard cells after synthesis
     - 2,913 (lane-place-6)
     - 4,028 (lane-synth-1)
   * - Growth of 28%
     - 816
     - 1,128
   * - Taps and end caps (as placed)
     - 63
     - 84
   * - ``fakeregfile_64x64`` macros (8.36 x 28 um)
     - 1,404
     - 1,873
   * - Total
     - 5,196
     - 7,113
   * - Core at 54%
     - 9,622, so 98.1 um square
     - 13,172, so 114.8 um square
   * - Core side, in whole row pairs of 0.54 um
     - 98.28
     - 114.48

After placement the cells, taps and macros fill 48.8% of the core at 24
(lane-place-6) and 48.4% at 32 (lane-place-3), with scan flops included but
before the clock tree and hold repair, which are expected to add the
remaining five points. ``CORE_SIDE`` in ``flow/vce_lane/level.mk`` holds the
side and must follow ``NUM_COEFFS``.

Kernel macros
~~~~~~~~~~~~~

``flow/vce_lane/floorplan.tcl`` reads ``NUM_COEFFS`` from
``rtl/common/vce_pkg.sv`` and finds the ``NUM_COEFFS/4`` macros by their
master, numbered by the slice index in their instance name. Slices 0 to
``ceil(n/2) - 1`` form the north row, the rest the south row. Each row is a
sequence of face-to-face pairs and, for an odd count, one single macro at the
east end whose pins face a channel of its own on its west side. Units and the
gaps between them are spread evenly over the core width. At 24 each row is
one pair and one single macro.

.. list-table::
   :header-rows: 1

   * - Row
     - West macro of a pair
     - East macro of a pair, single macro
     - Pins
   * - North, flush with the north core edge
     - ``MY``
     - ``R0``
     - low on the macro, near the channel mouth
   * - South, flush with the south core edge
     - ``R180``
     - ``MX``
     - high on the macro, near the channel mouth

A macro's 208 signal pins are M4 stubs on one side edge. Of these, 142 are
routed (read data, write data, addresses, enables and clocks). The 64
write-mask pins and any other pin that the RTL holds constant get tie cells
beside them. The wires leave a channel vertically
on M3 (27.8 tracks per um) and M5 (20.8 tracks per um). We count on half of
these tracks, 24 per um, because the registers in the channel need the rest.
A pair's channel is therefore 2 x 142 / 24 + 2 x 1.08 (halo) = 14.0 um, and a
single macro's 8.0 um, both rounded to the 0.216 um grid. ``place_macro``
puts the pins on the M4 tracks, which can move a macro by up to 0.048 um off
the core edge.

Every macro has a keep-out of 1.08 um (``MACRO_HALO``), made by cutting the
rows under it when the taps are inserted. Taps are placed every 25 um in each
row, so every cell lies within 12.5 um of one.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``smp_*``
     - south
     - gaps between the south macro units
   * - ``dsp_clk``
     - north
     - centre of the north gap nearest the middle
   * - all other ports, scan and test ports too
     - north
     - gaps between the north macro units

Pins are on M5, at least 0.192 um apart and 2 um from the corners, and never
over a macro unit and its halo. The pin placer orders them within their
ranges, first at the floorplan and again after the first global placement.

Power grid
----------

``flow/vce_lane/pdn.tcl`` builds the grid with pdngen:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Pitch (um)
   * - M1, M2
     - rails along the rows, 0.018 um
     - 0.54
   * - M5
     - VSS and VDD straps, 0.12 um, 0.072 um apart
     - 2.7, and one pair just outside each macro column's keep-out
   * - M5 over each kernel macro
     - straps landing on the macro's M4 rails
     - 1.35
   * - M6
     - VSS and VDD straps, 0.288 um, 0.096 um apart, the lane's supply pins
     - 5.4

The M1 and M2 rails are only 0.018 um wide, so most of the drop builds up
along them between M5 straps. A rail that ends at a macro keep-out is fed
from one side, and gets the extra strap pair beside the keep-out. A regular
pair that lies against the keep-out gets few vias to the rails, so the extra
pair then goes just beyond it. The grid's keep-out round a macro is half the
placement halo (0.54 um), so that the core's M5 straps run on over the rail
of the first placed row beside the macro. With both at 1.08 um that rail had
no via, and the first high-current cell there dropped 0.555% on VSS
(lane-final-5). The M6 pitch and offsets that the top lands on are given in
``flow/README.rst``.

The lane's share of the static drop is 0.5% of the supply. At the first
placement we checked it with every data net toggling at 0.1 a cycle
(``make ir``): 0.42% on VDD and 0.45% on VSS at 41.4 mW (lane-place-6). On
the final database ``signoff`` takes the activity of the workload's sample
run, and the grid above was sized on it (runs/lane-final-4.rst):

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD drop
     - VSS drop
   * - lane-final-2
     - M5 at 5.4 um, extras in the channels
     - 1.063%
     - 1.347%
   * - lane-final-3
     - M5 at 2.7 um, extras beside the keep-outs
     - 0.539%
     - 0.845%
   * - lane-final-4
     - as above, extras past a pair at the keep-out, 1.35 um over the macros
     - 0.423%
     - 0.444%
   * - release 1.0 (make-signoff-6)
     - as above, grid keep-out at half the placement halo
     - 0.423%
     - 0.397%
   * - release 1.1 (make-signoff-10)
     - as above, a buffer at every input
     - 0.423%
     - 0.397%

The lane drew 62.9 mW on that window in lane-final-4 and draws 63.1 mW in
releases 1.0 and 1.1. The kernel macros' Liberty gives 5.5 mW a macro there, and
``macro_mw`` adds the 1.5 mW that the requirements give for analysis, so
42.1 mW of the total is macro power and the figures are pessimistic.

Constraints
-----------

The constraints are in ``constraints/vce_lane.func.sdc`` and
``constraints/vce_lane.shift.sdc``, in ps and fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``dsp_clk``
     - Setup uncertainty
     - Hold uncertainty
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 1000 ps
     - 30 ps
     - 8 ps
     - 0
   * - ``shift``
     - 10000 ps
     - 300 ps
     - 8 ps
     - 1

Cells and nets are derated by 5% early and late, and the kernel macros, which
have only a typical view, by 10%. For the same reason the macros' clock pins
carry a hold uncertainty of 50 ps in place of the clock's 8 ps, so that
every macro input keeps 50 ps of hold margin at every corner. A pin's
uncertainty replaces the clock's for setup as well, so the SDC gives these
pins the clock's setup uncertainty again. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loads 5 fF. The driving cell is left
out when ``::no_driving_cell`` is set, as the view sessions do.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the lane's registers
(``at_mean_arrival dsp_clk``). We allow 30 ps between that arrival and the
top's mean, which the top holds when it balances the lane's clock pin, and
20 ps of it for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max (ps)
     - Min (ps)
     - Derivation
   * - ``smp_*`` in
     - 530
     - -20
     - 450 at the top's pins, 50 for the top's buffer and wire to the lane, 30 of arrival
   * - north inputs
     - 550
     - -20
     - launched by top registers: the top keeps 55% of the cycle for its wires
   * - north outputs
     - 550
     - -20
     - captured by top registers, which may have a mux in front
   * - ``scan_in`` in ``shift``
     - 4500
     - -20
     - 40% of the shift period at the top's pins, and 500 for the top's buffers
   * - ``scan_out`` in ``shift``
     - 4500
     - -20
     - as ``scan_in``

In ``func`` the test ports take the north budgets. Every functional port is
registered inside the lane, so the lane keeps 420 ps or more for each port
path.

Exceptions
~~~~~~~~~~

The flow reads the ``func`` file with ``::flow_sdc`` set. ``scan_en`` and
``test_mode`` are then free, so that the shift paths (``QN`` to ``SI``) are
timed and get hold repair. For ``scan_en`` the setup check is set false in
that case: it changes only between shift and capture, with the clock at the
shift period, and is held at 0 in functional operation. Its hold check is
kept. Without this exception the placer timed the 4,900-load ``scan_en`` net
at 1 GHz, and repair_design chained 17 buffers on it, for -689 ps
(lane-place-1). The modes themselves hold both ports by case analysis and
have no other exception.

Scan
----

Every ``DFFHQN`` becomes the ``SDFH`` of the same drive and threshold before
placement, so placed timing includes the scan flops. After the first global
placement, the flops are stitched by location into four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``, and stitched again after the
timing-driven placement. Each chain serves a vertical quarter of the lane,
running down its west half and up its east half, so that it starts and ends
near the north edge. ``SDFH`` has only ``QN``, so the data inverts at every
stage. Synthesis drives each ``scan_out`` bit from a tie through a buffer.
The stitch removes both and puts a ``BUFx2`` of its own between the last
flop's ``QN`` and the port. The lane has no reset synchronizer, since ``dsp_rst_n`` arrives
synchronized and is registered once. The chains hold 935 flops each in
releases 1.0 and 1.1.

Placement
---------

The placement stage runs global placement without the pins, tie-cell
repair, pin placement and chain stitching, then timing- and
routability-driven global placement, a buffer at every input pin, repair_design,
an incremental timing-driven placement and detailed placement. The flow's
timing is read with ideal clocks at this stage.

The input buffers (``BUFFER_PORTS = inputs``, 140 ``BUFx2``) keep the lane's
own wire out of what the top drives. Without them the hold cells of the
``kxp_phase`` registers stood 40 to 45 um from their pins, the pins carried
up to 15.4 fF, and the top, which sees a view's pin as one capacitance,
timed the paths into them 4 ps long against flat timing (runs/views-3.rst).
With them, no data input carries more than 1.7 fF, for 148 more cells and
no loss of slack (lane-ports-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - 24 (lane-place-6)
     - 32 (lane-place-3)
   * - Setup WNS, TNS at SS (``func``)
     - +82.3 ps, 0
     - +57.3 ps, 0
   * - Setup WNS at FF
     - +296.7 ps
     - +303.9 ps
   * - Hold WNS, TNS at FF, before hold repair
     - -29.9 ps, -3,592 ps
     - -29.3 ps, -3,285 ps
   * - Placed cells (no taps or fill)
     - 23,561
     - 33,073
   * - Cell area
     - 3,246 um2
     - 4,386 um2
   * - Utilization (cells, taps and macros)
     - 48.8%
     - 48.4%
   * - SLVT share of the cells
     - 13.6%
     - 13.8%

Two groups of paths are the worst at both sizes:

- The step stage (R+5): from ``step_q`` through the decode of the step
  setting, the rounding add of ``|v| + 2^(step-1)`` (a chain of ``MAJx2``
  cells) and the shift, then across the lane to every slice's ``e_step_q``.
  The logic takes 650 ps and the broadcast about 105 ps (+82.3 ps at 24). We
  propose to the RTL to register ``|err|`` and its sign in the error stage
  (R+4), so that the step stage only adds and shifts.
- The update stage (R+6 to R+7): from ``g_update[j].u_update.product``
  through the 16-bit add ``c_k + u_k`` and the clamp to
  ``u_ram.write_data``. The add maps to a ripple of 16 AOI21 and OAI21 stages
  (about 400 ps), and the clamp's select then drives 11 loads (+57.3 ps at
  32, +92.8 ps at 24). We propose to detect the overflow from the operands'
  signs and the carry into bit 15 in parallel with the sum.

The hold misses are the input ports' -20 ps minimum against the entry
registers, which the hold repair after the clock tree will mend.

.. image:: ../runs/lane-place-6.png

Sizing
------

We synthesized the lane RTL of lane-place-3 at every allowed ``NUM_COEFFS``,
with only the package's value changed, and placed it at 24 and 28 with cores
sized by the rule above (lane-sizing).

.. list-table::
   :header-rows: 1

   * - NUM_COEFFS
     - Synthesized cells
     - Placed cells
   * - 24
     - 23,088
     - 23,552 (lane24-place-2)
   * - 28
     - 27,886
     - 28,415 (lane28-place-1)
   * - 32
     - 32,377
     - 33,073 (lane-place-3)
   * - 36
     - 37,792
     - 38,600 (estimate)
   * - 40
     - 41,600
     - 42,400 (estimate)

Placement adds about 2% to the synthesized count, and each slice about 4,750
cells. At placement 24 and 28 lie 2,448 below and 2,415 above 26,000. The
clock tree and hold repair add cells to both, so on the final database 24 is
the nearer, and ``NUM_COEFFS`` is now 24 in the package. The sizing run at 24
had a 99.36 um core and +70.5 ps of setup slack, and lane-place-6, at
98.28 um, had +82.3 ps. The first synthesis at 32, on earlier RTL, gave
32,558 cells (lane-synth-1).

Clock tree, routing and sign-off
--------------------------------

The tree builder puts the 51 stage clock gates on a branch of their own and
balances it against the free flops with delay buffers. The macros' clock
pins are taken off the net first, and each is hung on a buffer of its own
beside it, three tree levels below the root. A tap that drove both pins of
its macro gave 68 ps of slew at SS once routed (lane-final-7). Two more
steps follow the tree (``flow/common/cts.tcl``):

- Tree buffers and clock gates whose loads see more than 45 ps at SS on the
  placement estimate are sized up, and buffers are split where the largest
  is still too slow. The tree builder sizes for the Liberty limit, which
  left 103 clock pins over 60 ps at SS, 168 ps at the macro taps
  (lane-final-6). Routed
  slew reads up to 10 ps over the estimate: a clock gate estimated at
  51.7 ps gave 61.7 ps (lane-final-8), when the target was 50 ps and gates
  were not sized.
- Sized up, the macro taps clocked the macros 50 ps ahead of the earliest
  register, which doubled the lane's clock spread. Delay buffers in front of
  each tap bring its macro to that register.

Hold is repaired with a margin of 15 ps after the tree, and the route and
ECO stages repair it whenever it is below 10 ps at FF (``HOLD_FLOOR``),
because flat timing at the top reads hold inside a lane a few ps worse than
the lane alone. The repair after global routing aims at 20 ps, because
extraction took 6 ps from the global-route estimate (9.3 ps at FF in
lane-final-7). Hold repair may use the platform's delay cells (``HB*xp67``),
which its dont-use list bars with every other ``*xp*`` cell
(``flow/common/hold.tcl``). With buffers alone the lane held about 7,900
``BUFx2`` hold buffers, 14% of its cell area, and stood at 56.8%
utilization (lane-final-9). Clock nets route on M4 to M6, as the tree was
estimated. Figures of release 1.1 (make-signoff-10):

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - Spread over registers and macro clock pins (``make clock-report``)
     - 215.6 to 265.9 ps
     - 158.5 to 197.1 ps
     - 125.5 to 158.4 ps
   * - Worst clock-tree pin slew, pins over 60 ps
     - 52.8 ps, 0
     - 48.2 ps, 0
     - 46.6 ps, 0
   * - Setup and hold WNS (``signoff``)
     - +14.7 ps
     -
     - +12.4 ps (hold)
   * - Cells, utilization
     - 28,844, 55.4%
     -
     -

``signoff run signoff/vce_lane.toml`` gives SIGNOFF PASS on this database
(runs/make-signoff-10.rst). Release 1.0's lane (runs/make-signoff-6.rst,
runs/lane-final-10.rst) had 28,696 cells, +14.6 ps of setup and +11.6 ps
of hold, before the input buffers of runs/views-3.rst. Against
lane-final-7, that lane had 2,379 fewer cells and 27 ps less setup slack,
because the cells that mend hold, now to 20 ps after global
routing and with delay cells, also lie on paths that are near their setup
limit.

Views
-----

The ``views`` stage writes two sets of views from the final database, each
corner (and mode) in an OpenROAD session of its own, with the SDC's driving
cells left out.

The top is built and signed off on the first set, a LEF abstract and one
Liberty view a corner from OpenSTA's ``write_timing_model``
(``flow/common/views.tcl``). Every input but the clock carries a
``max_transition`` of 60 ps (``VIEW_INPUT_SLEW``), which the top's repair
meets. Before the limit, in top-final-8, the top delivered edges of up to
815 ps on ``kld_data`` nets that one register drives to all four lanes, the
hold cells behind those pins (``HB4xp67``) took 371 ps in place of 141, and
flat timing missed setup by 100.4 ps, which neither level showed alone.

These models are taken at an ideal clock edge and with no edge at the data
pins, and ``make view-check`` finds them optimistic at every lane pin, by
up to 52.6 ps at func SS (runs/views-1.rst). The hand-off views are therefore
characterised (``flow/common/characterise.tcl``, merged by
``flow/common/merge_views.py`` into ``views/handoff``):

- **Edges.** A model is written at every clock ramp of ``VIEW_CLOCK_SLEWS``
  (10, 25 and 40 ps at the clock pin) and every data edge of
  ``VIEW_DATA_SLEWS`` (5, 20, 40 and 60 ps), and the merge makes tables over
  both. In release 1.0 the top delivers 24.1 to 26.6 ps at the lane clock
  pins at SS.
- **Clock tables past 40 ps.** Before the parent's tree is built, its
  lane clock nets are unbuffered and the lane pins see a ramp of 2,991 ps at
  SS (top-views-1). Tables that end at 40 ps were extended there by their
  last segment into meaningless arcs (-322.9 ps), and placement then
  followed false paths (setup -191.8 ps at SS, against -19.3 ps in
  release 1.0). The merge therefore holds every clock table at its 40 ps
  values out to 5,000 ps (``VIEW_CLOCK_FLAT_TO``), and the clock pins'
  ``max_transition`` stays at 40 ps.
- **Setup and hold.** The model takes the capture clock of a setup or hold
  constraint from the same side of the OCV derate as the data, so its hold
  constraints came out about 19 ps short of the session's own check
  (``ctl_adapt`` at SS). Each setup and hold value is measured instead from
  the worst path of its input and edge, with the input delay at 0 from the
  clock edge at the port and no clock uncertainty. A port that only
  ``set_max_delay`` bounds (the top's resets) gets no constraint arc.
- **Clock to output.** The model's one table read below the session's own
  earliest arrival (``upd_valid`` at SS: 332.4 ps against 342.8 ps early and
  395.4 ps late). A Liberty arc has one value for late and early, and the
  lane's late and early arrivals lie up to 26 ps apart even without derates,
  because the kit's cells have different pin capacitances for the two. The
  merge therefore writes a late view and an early one
  (``vce_lane_ss.lib``, ``vce_lane_ss_early.lib``). A parent reads the late
  view with ``-max`` and the early one with ``-min``.
- **Tables over load.** The latest and earliest arrival and the edge at every
  output are measured at each clock ramp and at each load of
  ``VIEW_OUTPUT_LOADS`` (0, 1.5, 3, 5 and 8 fF at the lane, 0, 2, 4, 8 and
  16 fF at the top), with the parasitics read again after each
  ``set_load``, and these values are the tables. Past the last measured load
  the model's table continues them, shifted to meet it. The model's own
  slope over load is the bare driver's and leaves out the lane's wire behind
  the pin (``upd_error[3]`` is driven by an INVx1 through 6 fF of wire and
  reaches the pin with a 179.6 ps edge at SS and 5 fF, where the model gives
  76.5 ps). Its table shifted to the value measured at 5 fF missed flat
  timing by up to 14.7 ps at the top's smaller loads (71 of 688 output
  checks at func SS, top-views-5).
- **First timing update.** The session is timed once at the SDC's load
  before the first model is written. Without that, the arrivals and edges
  measured afterwards at the outputs came out early and fast
  (``kld_ready`` at SS: 373.4 ps with a 53.8 ps edge, where
  ``report_checks`` gives 390.4 ps and 92.7 ps at 5 fF), and the models'
  clock-to-output tables 16 ps low. The views of commit 44cc920 carry
  those arrivals.
- **Output load.** The tables hold for a load close to the pin. With a long
  wire behind it, the lane's output buffer and its own wire to the pin form
  one RC net that no table models: ``u_lane0/upd_valid``, with 29 fF on it
  in release 1.0, reached its load about 35 ps later in flat timing than on
  the view. Every output of the hand-off views carries a ``max_capacitance``
  of 5 fF (``VIEW_OUTPUT_CAP``) and a pin capacitance of 0, since the tables
  are over the load outside the pin.
- **Derates.** Setup, hold and arrivals are measured with the lane's 5% OCV
  derates, so the views carry them and a parent must not derate them again.
- **Shift.** Mode ``shift`` gets views of its own (``vce_lane_shift_ss.lib``
  and so on), written with ``scan_en`` held at the scan flops' SE pins, as
  the flat timing holds it, so that OpenSTA clocks the flops behind the
  clock gates.

The top is built on the hand-off views (read late with ``-max`` and early
with ``-min``) since commit 55cd50a (top-views-5, runs/views-2.rst).

Not yet done
------------

- The slices' registers are not fenced to their channel mouths: the placer
  keeps them near their macros, and timing met without guidance.
- Shift-mode timing in the flow misses the registers behind clock gates,
  because OpenSTA passes no clock edge through a gate whose ``SE`` is held
  at 1, so the flow lists them and does not judge them. ``signoff`` times
  them.
- ``NUM_COEFFS`` 36 and 40 were synthesized but not placed.
- ``make selftest`` covers the floorplan and grid stages. The placement stage
  runs the same checks after global placement, but no bad input was tried
  there.
