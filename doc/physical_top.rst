Physical design of vce_top
==========================

The top is a 452.088 x 198.99 um block. The four lanes stand in a row along
the south edge, and the four table macros and the top logic share the band
above them. Signals route on M1 to M7, and M8 and M9 carry only the supply,
fed by VDD and VSS bumps over the whole block. The floorplan is written by
``flow/vce_top/floorplan.tcl`` and the grid by ``flow/vce_top/pdn.tcl``. Both
find the lanes and macros by their masters and number them by the first number
in the instance name.

Outline
-------

The lane is square, and its size is read from its LEF. The sizes below are
those of the 100.44 x 100.44 um lane at ``NUM_COEFFS`` 24, as built in
release 1.0 (make-signoff-6).

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
     - Derivation
   * - Core inset
     - 1.08
     - four rows, twenty sites
   * - Outer margin, die edge to lane
     - 9.936
     - 10 um rounded to the 0.432 um grid
   * - Channel between lanes
     - 10.152
     - lane pitch 110.592, the multiple of 0.432 um nearest to 100.44 + 10
   * - Die width
     - 452.088
     - 2 x 9.936 + 4 x 100.44 + 3 x 10.152
   * - Rows below the lanes
     - 6.21
     - 23 rows, the first whole number of rows above 6 um
   * - North band, lane top to core top
     - 90.18
     - 84 um of macro and 2 x 2.16 um of halo need 88.3, rounded up to rows above 90
   * - Die height
     - 198.99
     - 1.08 + 6.21 + 100.44 + 90.18 + 1.08

Lane origins stay on a 0.432 um grid in x, which is common to the site width
(0.054), M3 (0.036) and M5 (0.048). A lane's own rows and pins then fall on the
top's tracks. Its y origin (7.29) is on the row pitch.

The aspect ratio is 2.27:1. A ratio of 2.5:1 at this width would leave a north
band of about 72 um, which is less than an upright table macro with its halo
(88.3 um). Turning the macros is not possible (see below), so we keep 2.27:1
and record it as a deviation from the specification's 2.5:1.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Origin in release 1.0 (um)
     - Orientation
   * - ``u_lane0`` to ``u_lane3``
     - ``vce_lane``
     - (9.936 + 110.592 N, 7.29)
     - R0
   * - table macro of lane 0, 1
     - ``fakeram_256x128``
     - (51.84, 113.904), (162.432, 113.904)
     - MY
   * - table macro of lane 2, 3
     - ``fakeram_256x128``
     - (273.024, 113.904), (383.616, 113.904)
     - R0

The table macros stand upright. Their 267 signal pins are M4 squares on one
side edge, and M4 runs horizontally with on-grid wires only, so a turned macro
would leave its pins without tracks. Each macro is centred over its own lane,
flush with the north core edge, with its pin edge towards the middle of the
die, where the builder sits. Its y origin is a multiple of the M4 pitch
(0.048 um), which puts every pin on an M4 track. The gap of 4.01 um between a
lane's top and its macro's halo keeps rows for the kernel I/O beside the lane's
north pins.

Every macro has a hard placement blockage of 2.16 um around it, and the taps
cut the rows by the same halo (``MACRO_HALO`` in ``flow/vce_top/level.mk``).

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Range
   * - ``laneN_smp_*``, ``laneN_tbl_*`` (114 a lane)
     - south
     - in front of lane N, 2 um inside its edges
   * - ``dsp_clk``
     - north
     - the middle of the edge (226.044)
   * - AHB, ``fab_clk``, resets, scan and test ports
     - north
     - 200 um centred on the middle

Pins are on M5 on both edges (M4 on the sides, which hold none), at least
0.48 um apart. The pin placer orders them within their range by wire length.

Routing
-------

Top signals use M2 to M7 (M1 only inside the cells), and clock nets M5 to
M7, the layers on which the tree is estimated. With clock nets from M4 up, a
leaf estimated under 40 ps ran along M4 past a table macro and gave 100 ps of
slew at SS (top-final-5). The lanes obstruct M1 to M6 over their area, so
signals cross a lane on M7 or run in the channels. M8 and M9 hold only the
supply straps.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Share of the layer
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails
     - rows
   * - M5
     - vertical
     - 0.12
     - 2.16
     - 11%
     - rows
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - 13%
     - rows
   * - M5 (macro grid)
     - vertical
     - 0.12
     - 1.08
     - 22%
     - over each table macro, crossing its M4 supply stripes
   * - M6 (macro grid)
     - horizontal
     - 0.288
     - 4.32
     - 13%
     - over each table macro
   * - M7
     - vertical
     - 0.608
     - 2.16
     - 56%
     - whole core, over the lanes landing on the lane's M6 straps
   * - M8
     - horizontal
     - 2.0 (the layer's maximum)
     - 6.0
     - 67%
     - whole core
   * - M9
     - vertical
     - 4.0
     - 10.0
     - 80%
     - whole core, VDD 2.5 um east and VSS 2.5 um west of every bump column

The lane's supply pins are its M6 straps (0.288 um wide, a VDD and a VSS strap
every 5.4 um, running the width of its core, as given in
``flow/README.rst``). Every M7 strap crosses all of them, so each lane strap
is reached every 2.16 um along its length. The lane grid stops at M6, and
the top's grid has no M5 or M6 over a lane.

Via arrays between M6 and M7 use a cut pitch of 0.34 x 0.08 um and those
between M8 and M9 0.114 um, because pdngen's default arrays break the V6 and V8
spacing rules. The M9 straps are the grid's pins.

Sizing for the lanes' current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 (make-signoff-6) each lane draws 63.1 mW at the virus load
(its own sign-off run), which is 90 mA a rail at 0.7 V, and the whole block
286.1 mW, or 22.7 mA a bump.
Sign-off's drop analysis takes a lane's current into the top's grid at the
middle of each of its M6 supply pins, which run the width of the lane. So
most of each lane's current rises through the three M7 straps nearest the
lane's middle (75 of 92 mA in runs/top-grid-1.rst), and then spreads on M8
and M9 to the bumps. The widths follow from that path:

- M7 carries each lane's current from those vias to M8, over a few um. At
  0.544 um every 5.4 um the block dropped 2.54% and 2.59%, and at 1.8 um
  1.75% and 1.63% (floorplan analysis, 63 mW a lane, runs/top-grid-1.rst).
  The kit's deck allows M7 at most 640 nm wide and at no even multiple of
  32 nm (M7.W.2, M7.W.3), which the technology LEF does not state, so the
  1.8 um straps failed drc in make-signoff-2. The straps are now 0.608 um,
  a VDD and a VSS strap every 2.16 um, which covers 56% of the layer. With
  them the floorplan analysis of top-final-5 gave 1.50% and 1.51%, and
  sign-off gave 1.503% and 1.508% in release 1.0, both with a bump site
  every 25 um. With the bumps 50 um apart, sign-off gives 1.833% and
  1.877% on release 1.3's changed top (make-signoff-13). The top's signals
  used 0.9% of M7 in top-final-1.
- M8 takes the current across to the M9 straps under the nearest bump
  column, up to 25 um away, and M9 takes it along them to the nearest bump
  of its rail, up to 50 um away. It is at the layer's maximum width of 2.0 um, with the
  1.0 um wide-metal spacing between a VDD and a VSS strap.
- M9 is 0.4 ohm a square in sign-off and spreads the current of each bump
  along its two straps. The straps are 4.0 um wide, again at the 1.0 um
  wide-metal spacing, with two straps of each net under every pad.
- A bump feeds eight points 2 um apart along each of its two straps, over the
  16 um of its pad.

With the lane's current spread over its area instead, as it enters the lane's
own grid, the same grid drops about 0.4% (runs/top-grid-1.rst, our own
analysis only). The figure that counts is sign-off's.

Bumps
-----

The bumps stand on a 50 um grid over the whole die, VDD and VSS alternating
along every row and column, so no two bumps are closer than 50 um. The grid
is centred on the die with every 16 um pad inside it: 9 columns from
x = 26.044 um and 4 rows from y = 24.495 um, 18 VDD and 18 VSS bumps. The M9
straps alternate every 5 um, VDD 2.5 um east and VSS 2.5 um west of each bump
column, so two straps of either net lie under every pad, one whole and one
over 2.5 of its 4 um.

A bump is modelled as eight points along each of these two straps, 2 um
apart within the pad. ``scripts/bump_sources.py`` generates the points from the die
outline, in the form of sign-off's ``power.sources`` (``--format toml``) or as
a table for our own analysis (``--format csv``). The drop analysis fails when
a point lies on no M9 strap of its net.

Drop analysis at the floorplan
------------------------------

The limit is 3% of the supply at 1.25 times the virus power, so 2.4% at the
virus power. We allow 0.5% inside a lane and 1.9% (13.3 mV at 0.7 V) from the
bumps to the lane pins and top cells, on each rail.

``make LEVEL=vce_top ir-floorplan`` runs ``flow/vce_top/ir_floorplan.tcl`` on
the grid database. It loads each lane with 40 mW, each table macro with
2.5 mW and the top logic with an estimate of 20 mW, which is spread evenly
over the taps because no cell is placed yet. That is 190 mW, about 0.27 A a
rail, or 7 mA a bump. Layer and via resistances are those that sign-off uses,
with M8 and M9 taken as M7 (0.401 ohm a square), since the platform gives them
none. The check fails when a rail's worst drop at an instance is over the
limit.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.7 V
     - Limit
     - Where
   * - VDD
     - 10.27 mV
     - 1.47%
     - 1.9%
     - ``u_lane2``
   * - VSS
     - 11.80 mV
     - 1.69%
     - 1.9%
     - ``u_lane0``

These figures are estimates: the lane is a stand-in abstract with the lane's
announced M6 straps, the netlist is a stub, and the powers are the planning
figures. The run is recorded in ``runs/top_floorplan_ir.rst``. ``u_lane0``
is the worst on VSS because the VSS columns are offset by 25 um, so the west
margin has no VSS bump and the lane is fed from one side.

Placement, clock tree and routing
---------------------------------

The placement stage runs timing-driven global placement, ``repair_design``
and detailed placement, and reports setup at the slow corner and hold at the
fast corner in the function mode. After global routing every table macro
pin must have a guide of its net on M4 or M5 and a routed wire, which
``flow/vce_top/route_check.tcl`` checks (``make LEVEL=vce_top table-pins``).

Output stage
~~~~~~~~~~~~

Each table port ends in an output register and a skid register for each of
the 64 data bits, two clock gates and four flags (valid, last and the skid
flags). ``flow/vce_top/output_stage.tcl`` places these 134 cells of each lane
in the strip below the lane before global placement, each data bit under its
own pin, and holds them there until detailed placement. The word slots stay
beside the table macro, so the channel run is a register-to-register path
that repair can buffer, and ``tbl_ready`` reaches only cells in the strip.
With the stage in the north band, the outputs were driven down the channel
and missed the 0.32 ns slew limit on 86 pins (top-final-1). Every port gets
a buffer of its own (``buffer_ports``).

Clock tree
~~~~~~~~~~

``flow/vce_top/cts.tcl`` builds the tree in these steps:

#. Word slots that the placer put on the far side of their table macro
   (82 of port 1's 256 and 10 of port 2's in top-final-6) are mirrored about
   the macro to the side that holds its pins, so that no tree behind a slot
   clock gate crosses a macro.
#. The lanes' and table macros' clock pins, and the registers of the output
   stages below the lanes, are taken off the net. The tree builder builds
   the register tree with clusters of 20 sinks within 30 um. The output
   stages' clock gates stay on the net while the builder builds the trees
   behind them, and are taken off afterwards, with any branch that served
   only them.
#. Each tree buffer and clock gate moves to its loads' centroid, leaves
   first, or to its nearest load where the centroid lies on a macro. The
   word slots of a table port lie on both sides of its macro, and branch
   buffers legalized across the macro had given 138 ps of slew at TT on the
   far sinks (top-final-1).
#. The lanes get a trunk of their own: a root buffer under the port, a
   splitter above the lanes, one branch buffer for each pair of lanes placed
   symmetrically about the port, and a driver beside each lane pin. Every
   run of the trunk has a repeater at least every 40 um.
#. A strip trunk leaves the lane splitter, runs down the channel between
   lanes 1 and 2 and splits below the lanes in the same way. It ends in two
   taps a lane, one for the output stage's registers and one for its clock
   gates.
#. Each table macro gets a tap beside its clock pin, fed from the register
   tree ``CTS_MACRO_DEPTH`` buffers below its root.
#. Tree buffers whose loads see more than 50 ps at SS are sized up, and
   split where the largest is still too slow. Trunks and the builder's delay
   chain are only sized, and a net that is still too slow gets a chain of
   repeaters to each load more than 40 um away. A load whose chain would
   cross a table macro within 30 um of the macros' lower edge gets a chain
   even when its net is fast enough, and that chain crosses above the band,
   with its repeaters spread at most 40 um apart along the whole path. The
   signals between the lanes and the north band fill M6 over the macros
   there (39 to 41 nets in each 6 um in top-final-9, against about 44
   tracks that a macro's grid leaves). A chain crossing in that band was
   routed 54 um up and back and gave 75.2 ps of slew at SS (top-final-9).
#. Delay buffers after the port bring the lane pins to ``LANE_CLOCK_TARGET``
   (200 ps at SS) and the register tree's latest sink to the lanes' mean
   sink arrival. Every subtree that is early as a whole then gets delay
   buffers in front of its root, until every leaf's mean lies within 12 ps
   of that target.

All targets are late arrivals at SS, as the flat clock report counts them.
The lanes' mean sink arrival is the mean of the lane pins' arrival plus the
middle of the lane's hand-off view's clock tree paths, read at the mean
ramp on the lane pins (172.4 to 177.7 ps and 227.3 to 232.5 ps over 10 to
40 ps in release 1.0's lane), plus ``LANE_TREE_OFFSET``. Those paths fall
short of the lane's sinks as flat timing counts them: in lane-final-7 the
lane alone, driven by a BUFx4, clocked its sinks 223.2 to 267.3 ps after its
pin. ``LANE_TREE_OFFSET`` is 35 ps, which keeps the target that release 1.0
was built to on its older views (552.6 ps), whose flat clock report passed.

The earlier trees missed for reasons that these steps remove. The builder
put the output stages' flags, 110 um below the rest, on branches that ran
along the strip past two lanes, 100 to 170 ps after the other registers,
and one such branch gave 324 ps of slew (top-final-4). The lane trunk drove
two lane pins from each branch buffer over 56 um, which gave 106 to 137 ps
of slew at the lanes' first buffers. Steps after the builder moved, sized
and split its cells without balancing the tree again, so the top's sinks
spread over 131 ps at SS before routing and 170 ps after.

The repair after global routing aims at 20 ps of setup and hold at the top
(``ROUTE_SETUP_MARGIN``, and ``HOLD_FLOOR`` plus ``ROUTE_HOLD_MARGIN``),
because extracted timing came out 10 to 15 ps worse than the estimate. It
also repairs every slew within 40% of its limit (``ROUTE_SLEW_MARGIN``) and
every load within 25% of its limit (``ROUTE_CAP_MARGIN``). The lanes'
outputs may carry 5 fF, and in make-signoff-9 the wire from
``u_lane2/kxp_data[43]`` to its repeater read 3.71 fF on the global-route
estimate and 4.43 fF extracted, which put the pin at 5.05 fF at FF.

The ECO stage then repairs the extracted timing where setup at SS is below
its floor (``SETUP_FLOOR``, 20 ps at the top) or hold at FF below 5 ps
(``HOLD_FLOOR``). The floor was 45 ps while the top was built on lane views
taken at an ideal ramp on the lane's clock pin, which read one path out of a
lane 35 ps better than flat timing (top-final-11 before its ECO: +21.6 ps in
the top, -13.4 ps flat). Its detailed routing reroutes
the nets of new and moved cells, and also every kept net whose wire ends
exactly on a gcell edge inside a pin shape. The router cuts wires at those
edges, and such a pin is left in a routing window without its access point,
which stopped make-signoff-1 and top-final-2 with DRT-1231 on nets that the
ECO had not touched (runs/eco-1231.rst). A failed detailed routing is not
retried in the same session, because the router keeps the failed run's
state. The word slots' data runs down the channels to
the output stages, and those wires read up to 1.45 times slower once
extracted than on the global-route estimate (416 ps at SS against the
320 ps limit in make-signoff-2, after repair to 288 ps).

Floorplan check
---------------

``make LEVEL=vce_top check-final`` (``scripts/check_floorplan.py``) holds the
final database to the plan above and fails on any of these:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Outline
     - width to height from 2.27:1 (the deviation recorded under Outline) to
       the specification's 2.5:1, with the die area reported only
   * - Lanes
     - ``u_lane0`` to ``u_lane3``, R0 and fixed, from west to east with equal
       bottoms on the first whole row above 6 um, channels at most 12 um
   * - Table macros
     - R0 or MY, each over its own lane and above the lanes' top
   * - Pins
     - every lane port on the south edge within its range above, every other
       signal port on the north edge in the 200 um centred on the middle
   * - Layers
     - ``MAX_ROUTING_LAYER`` is M7, and no signal net has a wire or pin above
       M7

In release 1.0 (make-signoff-6) the check passes, with a ratio of 2.272:1
and channels of 10.152 um. The scan chains of the top run through the lanes
and are checked by the scan shift simulation instead.
``make own-checks-selftest`` moves ``u_lane2`` 5 um east in a copy of the
database and expects the check to fail on its channel.

Flat timing
-----------

``make LEVEL=vce_top flat-timing`` times the top with the four lanes in
place, as one netlist, in sta, in one session for each mode and corner. It
reads the corner's Liberty, the top's netlist and the lane's, links
``vce_top``, reads the top's SPEF and the lane's SPEF under each of
``u_lane0`` to ``u_lane3`` (``read_spef -path``), and then the mode's SDC
with the tree taken as built. Every SPEF is read with
``-keep_capacitive_coupling``. Without it, a lane's coupling caps on its port
nodes, which ``-path`` puts on the top's nets, were dropped (2.44 fF on
``u_lane0/kxp_slice[2]``, 10.3 ps of its setup at SS, runs/views-2.rst), so
flat timing before commit 490ab6b was optimistic on paths out of the lanes.
The files are those that ``signoff`` exported and timed for each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
   * - ``vce_top``
     - ``build/signoff/vce_top/layout/final.v``
     - ``build/signoff/vce_top/parasitics/<CORNER>.spef``
   * - ``vce_lane``, under each lane instance
     - ``build/signoff/vce_lane/layout/final.v``
     - ``build/signoff/vce_lane/parasitics/<CORNER>.spef``

A session must load one corner only. With several corners defined, each
``read_spef -corner`` replaces the corner's parasitics, so only the last file
read counts. The first flat runs were timed that way: only ``u_lane3`` had
wires, which clocked ``u_lane2/kxp_data[33]_reg`` some 200 ps early and gave
the hold miss of -78.6 ps of top-final-1.

A session fails when a file is missing, a lane instance has no SPEF, a cell
has no Liberty view, a net with a load is left without parasitics, a
register has no clock arrival, an endpoint is unconstrained, sta prints a
warning, or a report can't be parsed. In shift, OpenSTA passes no clock
through a clock gate whose SE is held at 1, so the check holds ``scan_en``
at the scan flops' SE pins instead of its port. The port budgets count from
the register nearest the mean clock arrival, which in the flat session
includes the lanes' registers, so they differ from those of the top's own
sign-off. The top's clock report reads the same files, and
``make LEVEL=vce_top flat-clock-agreement`` fails when the two scripts
disagree on the clock arrival at the pins in ``FLAT_SPOT_PINS``.

Counter clear ECO
-----------------

Revision 2 of the register map (the counter clear) is an ECO on release
1.1's routed top (``flow/README.rst``, Functional ECO). The lanes are not
rebuilt, and their database, LEF and Liberty are release 1.1's. The patch
comes from comparing release 1.1's final netlist with the synthesis of the
patched RTL, and changes 521 endpoints: the 512 counter flops, the slave's
state, ``hreadyout``, command operation and ID read data, and the DSP end's
command valid, acknowledge toggle and response clock gate.

- The counters need no gate of their own. In each lane the clear joins the
  synchronized DSP reset where it enters the counters' logic, through 24 OR2
  gates on the reset's buffered copies and 18 AND2 gates on its active-high
  copies, so 507 counter flops keep their own logic.
- The clear's decode and the slave's changes are copied from the new
  synthesis down to nets that the layout already has, 56 gates.
- 21 gates that fed nothing afterwards are removed, and 186 pins move.

The 98 new cells are placed at the middle of the pins that they serve and
legalized with every other cell locked (largest move 1.7 um), and 222 nets
are routed again. The clear's decode first lengthened the reset's path from
``dsp_rst_n`` through ``test_mode``'s bypass (1 ns bound) by 450 ps, and
release 1.1's own worst path runs from ``u_lane3/kxp_slice[2]`` through
five repeaters to the table builder's ``next_phase`` registers
(runs/eco-clear-1.rst).

Three rounds of ``repair_timing`` ended at +15.6 ps at SS, under the 20 ps
floor: once it changes a cell, the repair times the nets around it on its
own global-route estimate, which read about 20 ps better than extraction on
that path, so it stopped early (runs/eco-clear-3.rst). The timing round
therefore first swaps threshold voltages, which keep every wire, so that
each swap is timed on the extracted parasitics of the routed database: 24
cells, 7 of the patch's decode and 16 ``AO32x1`` and ``AO21x1`` gates and
one ``OR3x1`` ahead of the ``next_phase`` registers, took setup at SS from
-105.6 to +25.4 ps, with hold at FF unchanged at +11.0 ps and no cell moved
or net rerouted after the patch (runs/eco-clear-4.rst).

Open items
----------

Release 1.1 is the build of make-signoff-10, a clean ``make signoff`` of
commit 996c062 that passed every step, the view check included
(runs/make-signoff-10.rst). The top is built on the lane's hand-off views,
with its clock tree balanced to a 532.3 ps target and the ECO's setup floor
at 20 ps. The flat clock report gives 490.6 to 548.4 ps of insertion and
57.8 ps of skew at SS, ``signoff`` +8.4 ps of setup and +10.9 ps of hold,
and flat timing +10.3 ps and +10.9 ps. Left:

- The ECO repaired setup at SS to +23.5 ps in its own session, and its
  reroute left +8.4 ps once extracted, against the 20 ps floor. The stage
  does not repair a second time (runs/top-cap-1.rst).
- The tree's balancing still stops at its 15-round limit with two subtrees
  early (506.6 ps earliest sink on the estimate, make-signoff-10).

Release 1.2 is the counter clear ECO on that top (make-signoff-11,
runs/release-1.2.rst): ``signoff`` +25.4 ps of setup at SS and +11.0 ps of
hold at FF, flat timing +17.3 ps and +11.0 ps, and the flat clock report
490.8 to 548.6 ps of insertion and 57.8 ps of skew at SS. The route stage of
release 1.1's top still repairs on the global-route estimate;
threshold-voltage swaps on its extracted parasitics were not tried there,
since release 1.1's scripts stay as released.
