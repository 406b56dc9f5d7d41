Esraj-VCE integration notes
===========================

``vce_top`` is a hard block of 452.088 x 198.99 um in ASAP7. Four copies of
the lane partition ``vce_lane`` (100.44 um square, six ``fakeregfile_64x64``
kernel macros each) stand in a row along the south edge, and the four
``fakeram_256x128`` table macros and the top logic share the band above them.
The block runs on ``dsp_clk`` at 1.0 GHz and on ``fab_clk`` at 500 MHz, and
has one supply (VDD and VSS, 0.7 V typical), fed from bumps over the whole
block. These notes are for the chip team that places it beside the lane
equalizers and the sequence detectors. Ports and registers are in
:doc:`interface`, the function in :doc:`specification`.

The block is signed off. Release 1.2 is revision 2 of the register map
(the counter clear), an ECO on release 1.1's top, as built by
make-signoff-11 (runs/make-signoff-11.rst, runs/release-1.2.rst); Revision 2
below says what it changes for the chip. Release 1.1 is the build of
make-signoff-10, a ``make signoff`` from a clean checkout of commit 996c062
that passed every step, with the RTL frozen at commit 21f7222
(runs/make-signoff-10.rst, runs/release-1.1.rst). Unless a row says
otherwise, figures come from release 1.1, and they hold for release 1.2
where Revision 2 does not give another. Release 1.3, revision 2 with the
register slave's fixes, is signed off: ``signoff`` and its release run
pass at both levels on make-signoff-16's build (commit 8b03682,
runs/make-signoff-16.rst, runs/release-1.3.rst), and Release 1.3 below says
what it changes for the chip. Pin positions are given as ranges
per group, with the rule that places them. Open items are listed at the
end.

Revision 2
----------

Revision 2 of the register map adds the counter clear (:doc:`interface`,
Transfers) and changes ``ID`` to 0x5643_4502. It is made as an ECO on
release 1.1's top, in the level ``vce_top_eco``, and is release 1.2. For
the chip it changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against release 1.1
   * - Ports, pin shapes, pin order, outline, bumps
     - unchanged (``signoff``'s frozen check on release 1.1's top)
   * - Clock tree, its cells, places and sinks
     - unchanged
   * - Lane views, lane netlist, SPEF and GDS
     - unchanged: release 1.1's files, with the checksums in
       runs/release-1.1.rst
   * - Top GDS, netlist, SPEF
     - new: the chip must take them again (``build/vce_top_eco/handoff``,
       checksums in runs/release-1.2.rst)
   * - Top timing views (both modes, SS, TT, FF, late and early)
     - new, from the changed top's own sessions: the chip must take them
       again
   * - Top LEF and ``vce_top.shift.sdc``
     - written again, byte-identical to release 1.1's
   * - Top ``vce_top.func.sdc``
     - written again; the fabric ports' budgets name another register of
       the same tree as their reference pin (``launch_data[10]_reg/CLK``,
       the one at the tree's mean arrival), and nothing else differs
   * - The resets' share of their 1 ns bound in mode ``shift`` at SS
     - 940.6 ps (release 1.1: 930.2 ps), see Open items

Software that finds ``ID`` 0x5643_4501 has revision 1, which ignores a write
to a counter address. The cell and module names of the top are those of its
own netlist; the patch names its cells ``eco_cell_*``.

Figures of the changed top (make-signoff-11):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells of the top (final database)
     - 28,918
     - 28,995 (98 added, 21 removed)
   * - Cell area
     - 4,084.9 um2
     - 4,091.7 um2
   * - ``signoff`` setup at SS, ``func`` and ``shift``
     - +8.4 ps, +125.0 ps
     - +25.4 ps, +60.8 ps
   * - ``signoff`` hold at FF, both modes
     - +10.9 ps
     - +11.0 ps
   * - Flat timing: setup at SS, hold at FF (``func``)
     - +10.3 ps, +10.9 ps
     - +17.3 ps, +11.0 ps
   * - Flat insertion and skew at SS
     - 490.6 to 548.4 ps, 57.8 ps
     - 490.8 to 548.6 ps, 57.8 ps
   * - SLVT share
     - 9.40%
     - 9.43%
   * - Power on the virus load, top's static drop (worst rail)
     - 286.1 mW, 1.509%
     - 286.1 mW, 1.509%

Setup at SS in mode ``shift`` fell because the clear's decode lies on the
path from ``dsp_rst_n`` through ``test_mode``'s bypass to the counters.

Release 1.3
-----------

Release 1.3 adds the register slave's fixes to the same ECO on release
1.1's top. For the chip it changes the following against release 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 against release 1.2
   * - Ports, pin shapes, pin order, outline, clock tree
     - unchanged (``signoff``'s frozen check on release 1.1's top)
   * - Lane views, netlist, SPEF and GDS
     - unchanged, release 1.1's files
   * - Top GDS, netlist, SPEF and timing views
     - new (``build/vce_top_eco/handoff``, checksums in
       runs/make-signoff-16.rst)
   * - ``vce_top.shift.sdc``
     - the port budgets count from the mean arrival over every register, and
       ``scan_en`` has a 0 to 300 ps budget on each clock for the clock
       gates' SE pins
   * - Bumps
     - an array 50 um apart whatever the net, 18 VDD and 18 VSS (Bumps below)
   * - Transfers in the first ``fab_clk`` cycles after ``fab_rst_n`` rises
     - end with ERROR and have no effect (Clocks and resets)
   * - ``STATUS[1]`` right behind a ``LANE_CTL`` write
     - reads 1 (:doc:`interface`, Registers)

Figures of the changed top (make-signoff-16, ``signoff``): 29,007 cells
(4,093.1 um2), setup +13.6 ps at SS in ``func`` and +72.7 ps in ``shift``,
hold +10.9 ps at FF in both, 286.1 mW on the virus load, and a static drop
with bumps 50 um apart of 1.833% on VDD and 1.877% on VSS. Flat timing gives
+15.5 ps setup at SS and +10.9 ps hold at FF in ``func``, and the flat tree
498.3 to 556.0 ps of insertion and 57.8 ps of skew at SS.

Derivative at 32 coefficients
-----------------------------

The derivative (levels ``vce32_lane`` and ``vce32_top``, :doc:`derivative`)
is release 2.0, whose top is not signed off yet. It has the ports, clocks,
modes, registers and port budgets of release 1.2, and ``CONFIG`` reads 32.
What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - Block outline
     - 452.088 x 198.99 um
     - 516.24 x 215.19 um (111,090 um2)
   * - Lane outline, origin of lane ``N``
     - 100.44 um square, x = 9.936 + 110.592 N
     - 116.64 um square, x = 9.936 + 126.576 N, y = 7.29 um as before
   * - Channels between lanes
     - 10.152 um
     - 9.936 um
   * - Bumps
     - 18 VDD, 18 VSS
     - 22 VDD, 22 VSS, on the same 50 um array centred on the die
   * - Lane supply pins (M6, 0.288 um)
     - a VSS and VDD pair every 5.4 um
     - a pair every 2.7 um
   * - Kernel macros a lane, macros in the block
     - 6, 28
     - 8, 36

The pins follow the release's rules: ``dsp_clk`` at the middle of the north
edge, the other north ports within 200 um centred on it, and each lane's
sample and table-load ports on the south edge in front of its lane. In
release 2.0's build (``build/vce32_top``) they stand as follows; the north
pins lie at y = 215.04 to 215.19 um and the south pins at y = 0 to
0.084 um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - x (um)
   * - ``dsp_clk``
     - 1
     - 258.108
   * - ``fab_clk``, ``fab_rst_n``, ``dsp_rst_n``
     - 3
     - 218.172, 224.412, 233.532
   * - ``ahb_*``
     - 97
     - 214.332 to 352.092
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 42
     - 158.172 to 357.852
   * - ``lane0_smp_*``, ``lane0_tbl_*``
     - 47, 67
     - 19.452 to 114.012, 86.652 to 124.572
   * - ``lane1_smp_*``, ``lane1_tbl_*``
     - 47, 67
     - 146.172 to 240.732, 212.892 to 250.812
   * - ``lane2_smp_*``, ``lane2_tbl_*``
     - 47, 67
     - 275.772 to 366.972, 265.212 to 306.492
   * - ``lane3_smp_*``, ``lane3_tbl_*``
     - 47, 67
     - 401.532 to 493.692, 391.932 to 434.172

The hand-off views are written as for release 1.2, with the same file names,
in ``build/vce32_lane/handoff`` and ``build/vce32_top/handoff``
(runs/make-signoff-vce32-1.rst lists them with their checksums).

Clocks and resets
-----------------

``dsp_clk`` and ``fab_clk`` are asynchronous. The block synchronizes
everything that crosses between them, so no timing relation between the two
is needed outside it.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Reset assertion
     - ``dsp_rst_n`` and ``fab_rst_n`` may be asserted asynchronously, alone
       or together, in any order
   * - Reset length
     - each at least 32 ns low
   * - Clocks during reset
     - both clocks must run while either reset is low, because the flops
       have synchronous resets and the 32 ns count cycles of both clocks
   * - Reset release
     - in any order, with no timing relation to either clock. Each release
       passes a synchronizer on each clock inside the block
   * - Sequence detectors
     - reset with ``dsp_rst_n``
   * - ``test_mode`` high
     - the synchronized resets follow the reset ports, so the tester controls
       them

The 32 ns cover the longest chain that a reset must clear: the other
domain's synchronizer, a handshake's receiving end and its acknowledge path
back, then the clock-gate latch and the lane's registered reset. That chain
takes 22 ns (see :doc:`specification`, Resets).

A DSP reset ends a running table stream without ``tbl_last``. Only a detector
that is reset at the same time discards the partial table, so each lane's
sequence detector must be reset with ``dsp_rst_n``.

The lanes leave reset one cycle after the top's DSP logic. While the DSP
domain is in reset, ``STATUS[0]`` reads 1 and every access to a DSP-side
register ends with ERROR.

The register slave leaves reset four ``fab_clk`` edges after ``fab_rst_n``
rises, and a transfer sampled before then ends with ERROR and has no effect.
Software therefore waits 10 ns after releasing ``fab_rst_n``, or repeats a
transfer that ended with ERROR.

Bring-up sequence
-----------------

The kernel macros and table macros are not cleared by any reset. After
power-up:

1. Release both resets, and wait until ``STATUS[0]`` reads 0.
2. For each lane, keep ``LANE_CTL[N].adapt`` at 0 and load all 64 kernel sets
   (``NUM_COEFFS/4`` beats each) through ``KLD_DATA_LO``, ``KLD_DATA_HI`` and
   ``KLD_CMD``. Zero kernels are a valid start.
3. Set ``LANE_CTL[N]`` to the wanted step and ``adapt`` = 1. The lane starts
   adapting once the table builder has completed one pass over its new
   kernels (``TBL_STATUS`` shows the complete flag).
4. Request a table stream with ``TBL_CTL`` whenever the detector needs new
   reference levels.

To load new kernels later, clear ``adapt`` first. A ``KLD_CMD`` write to a
lane whose ``adapt`` is 1 ends with ERROR, so a load can never be stuck behind
the lane's own adaptation.

After a DSP reset the kernels are still in place, the lane control values are
sent again by the block itself, and the lanes resume adapting after one
builder pass. After a fabric reset the control registers are at their reset
values and the lanes drain to IDLE.

Table streams
-------------

A stream is 512 beats of 64 bits with ``tbl_valid``, ``tbl_ready`` and
``tbl_last``, in the phase and pattern order of the specification.
``tbl_ready`` may be held high or toggled. Every stream is one consistent
table, built from kernels that were all captured after the last kernel load.

Port timing
-----------

The equalizer and the detectors exchange these ports with the block's
registers directly, without a retiming stage. Every budget counts from the
mean arrival of the port's clock at the block's registers. The minimum delay
is 0 ps on every port, so an input may change as early as that arrival, and
an output is held for no time after it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum input delay (ps)
     - Maximum output delay (ps)
   * - ``laneN_smp_*``
     - ``dsp_clk``
     - 450
     -
   * - ``laneN_tbl_ready``
     - ``dsp_clk``
     - 500
     -
   * - ``laneN_tbl_valid``, ``laneN_tbl_data``, ``laneN_tbl_last``
     - ``dsp_clk``
     -
     - 500
   * - ``ahb_*``
     - ``fab_clk``
     - 800
     - 900
   * - ``scan_in[18:0]``, ``scan_out[18:0]``, ``scan_en``, ``test_mode`` in mode ``func``
     - ``dsp_clk``
     - 300
     - 300
   * - ``scan_in[19]``, ``scan_out[19]`` in mode ``func``
     - ``fab_clk``
     - 600
     - 600
   * - ``scan_in``, ``scan_out`` in mode ``shift``
     - either, at 10 ns
     - 3000
     - 3000

The reset ports have no budget against a clock. Each is bounded to 1,000 ps
from the port to the synchronizer stages, and has no hold check.

The hand-off SDC (see Hand-off views) gives these budgets against the clock
pin of one register whose arrival is the mean, with propagated clocks. That
pin changes from build to build.

Clock arrival
~~~~~~~~~~~~~

For the ports to work without retiming, ``dsp_clk`` must reach the
equalizer's and the detectors' port registers at the block's mean arrival.
Across the block, the insertion delay from the ``dsp_clk`` port to every flop
and macro must be at most 595 ps, and the skew within 100 ps. The flat figures
below come from ``make clock-report`` on both netlists and SPEFs of release
1.1 (make-signoff-10), and the others from its ``signoff`` runs.

.. list-table::
   :header-rows: 1

   * - Figure at SS, TT, FF (ps)
     - Limit
     - Measured
   * - ``dsp_clk`` insertion, flat
     - at most 595
     - 490.6 to 548.4, 369.2 to 413.8, 295.8 to 337.6
   * - ``dsp_clk`` skew, flat
     - at most 100
     - 57.8, 44.6, 41.8
   * - ``dsp_clk`` mean arrival at the top's registers (the budgets' reference)
     -
     - 479.4 at SS, 289.1 at FF
   * - ``dsp_clk`` at the top's port registers
     - within 50 of their mean
     - 16.3 of skew at SS
   * - ``dsp_clk`` at the lane's port registers, from its pin
     - within 50 of their mean
     - mean 221.0 at SS, 11.9 of skew

The port registers' figures are ``signoff``'s port skew items. The lanes'
sinks and the top's lie together within 490.6 to 548.4 ps at SS.

Pins
----

Every signal pin is a 0.024 x 0.084 um M5 rectangle on the die edge, except
``dsp_clk`` at the top (0.024 x 0.3 um). Neither level has pins on its east
or west side. The pin placer orders the pins within each range by wire
length, so groups that share a range interleave. The positions below were
read from the final databases of release 1.1 (make-signoff-10), and are
the same as at release 1.0. The signal pins stand where they stood in
top-final-1 and lane-final-4.

Top
~~~

The origin is the south-west corner of the die. Lane ``N`` stands at
x = 9.936 + 110.592 N, y = 7.29 um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Rule
     - x (um)
   * - ``dsp_clk``
     - north
     - the middle of the edge, placed alone
     - 226.044
   * - ``fab_clk``, ``dsp_rst_n``, ``fab_rst_n``
     - north
     - 200 um centred on the middle (126.044 to 326.044), at least 0.48 um
       apart
     - 229.692, 191.292, 206.172
   * - ``ahb_*`` (97 pins)
     - north
     - as above
     - 180.252 to 318.012
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` (42 pins)
     - north
     - as above
     - 126.492 to 325.692
   * - ``laneN_smp_*`` (47 pins a lane), ``laneN_tbl_*`` (67 pins a lane)
     - south
     - in front of lane ``N``, from 2 um inside its west edge to 2 um inside
       its east edge (11.936 + 110.592 N to 108.376 + 110.592 N), at least
       0.48 um apart
     - see the next table
   * - ``VDD``
     - M9 straps, full height
     - 4.0 um wide, every 10 um
     - 45 straps, the first from 6.544 to 10.544
   * - ``VSS``
     - M9 straps, full height
     - 4.0 um wide, every 10 um, 5 um east of the VDD straps
     - 44 straps, the first from 11.544 to 15.544

.. list-table::
   :header-rows: 1

   * - Lane
     - ``laneN_smp_*``, x (um)
     - ``laneN_tbl_*``, x (um)
   * - 0
     - 13.212 to 94.812
     - 68.892 to 107.772
   * - 1
     - 124.092 to 205.212
     - 179.292 to 218.172
   * - 2
     - 241.212 to 317.532
     - 233.532 to 279.612
   * - 3
     - 349.692 to 428.412
     - 343.932 to 390.012

The north pins lie at y = 198.906 to 198.99 um and the south pins at y = 0 to
0.084 um. ``dsp_clk`` is placed before the other pins, and its nearest
neighbour is 0.192 um away. The M9 straps run from y = 1.071 to
197.919 um. The top's abstract obstructs M1 to M9 over the whole block, so
nothing can be routed over it.

Lane abstract
~~~~~~~~~~~~~

The lane's origin is its south-west die corner, and its core is inset by
1.08 um. Three kernel macros stand along the north core edge and three along
the south edge, as a face-to-face pair and a single macro in each row. No pin
is placed in front of a macro unit or its 1.08 um halo, which leaves three
gaps on each edge. Pins are at least 0.192 um apart and at least 2 um from
the corners. They are placed at the floorplan and again after the first
global placement, so they move within their gaps from build to build.

.. list-table::
   :header-rows: 1

   * - Edge and gap (um)
     - Rule
     - Pins (x in um)
   * - north, 2.0 to 17.056
     - every port except ``smp_*`` and ``dsp_clk``
     - ``kld_*``, ``ctl_adapt``, ``dsp_rst_n``, one ``kxp_data`` bit (2.028 to 17.004)
   * - north, 49.976 to 64.872
     - as above, and ``dsp_clk`` within 1 um of the centre of this gap, the
       north gap nearest the middle
     - ``dsp_clk`` at 58.284, ``kxp_*`` but two ``kxp_data`` bits,
       ``upd_valid``, ``upd_hazard``, ``upd_saturated`` (50.028 to 64.812)
   * - north, 83.384 to 98.44
     - as above
     - ``upd_error``, ``ctl_step``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, one ``kxp_data`` bit (83.436 to 98.412)
   * - south, 2.0 to 17.056
     - ``smp_*`` only
     - ``smp_phase``, ``smp_valid``, 24 ``smp_symbols`` bits (3.564 to 17.004)
   * - south, 49.976 to 64.872
     - as above
     - six ``smp_sample`` bits (63.468 to 64.812)
   * - south, 83.384 to 98.44
     - as above
     - eight ``smp_symbols`` bits, two ``smp_sample`` bits (83.436 to 85.164)

North pins lie at y = 100.356 to 100.44 um and south pins at y = 0 to
0.084 um. The supply pins are the lane's M6 straps, 0.288 um wide, running
from x = 1.08 to 99.36 um: 19 VSS straps centred at y = 1.593 + 5.4 k and
19 VDD straps at y = 1.977 + 5.4 k (k = 0 to 18). The abstract obstructs M1
to M6, and the top reaches the lane from M7.

Scan
----

Every flop is a scan flop except the asynchronous stages of the reset
synchronizers. The chains are stitched by location after placement, and each
stage inverts the shifted data, so a chain of odd length inverts from
``scan_in`` to ``scan_out``. Lengths are from ``make scan-sim`` on the final
netlists of release 1.1 (make-signoff-10), which shifted a flush and a pattern
through all 20 chains (18,988 scan flops). They are the same as at release
1.0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length (flops)
     - ``scan_out`` against ``scan_in``
   * - lane ``n`` chain ``j`` (0 to 15)
     - ``scan_in[4n+j]``, ``scan_out[4n+j]``
     - ``dsp_clk``
     - 935 each
     - inverted
   * - 16, 17
     - ``scan_in[16]``, ``scan_out[16]``, ``scan_in[17]``, ``scan_out[17]``
     - ``dsp_clk``
     - 1,259 each
     - inverted
   * - 18
     - ``scan_in[18]``, ``scan_out[18]``
     - ``dsp_clk``
     - 1,260
     - true
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``fab_clk``
     - 250
     - true

Shift runs at 100 MHz on both clocks (mode ``shift``, 10 ns), so the longest
chain loads in 12.6 us. ``scan_en`` and ``test_mode`` are held at 1 for the
whole shift, and ``test_mode`` for the whole test. ``scan_en`` is also the
test enable of every clock gate. None of ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` is registered inside the block. A register on
``scan_en`` or ``test_mode`` outside the block must not sit on a chain
either, because it would then be shifted itself (review finding R4).

In mode ``shift`` the top has +60.8 ps of setup and +11.0 ps of hold
(``signoff`` in release 1.2; +125.0 ps and +10.9 ps in release 1.1), and
the lane +4.86 ns and +12.4 ps.

The constraints define the modes ``func`` and ``shift`` only. The transition
of ``scan_en`` at capture is timed in neither, because both hold it constant.

Power and drop
--------------

Power is ``signoff``'s in release 1.1 (make-signoff-10), at the typical
corner (0.70 V), with the activity of
the workload's sample run (``+test=workload`` between ``FIGURE
virus_start_ns`` and ``virus_end_ns``, 48,639.5 to 51,141.8 ns). Every lane
adapts on every cycle with full-scale error, the builder runs and the tables
stream with ready held high. There is one supply, so the same current flows
in VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Basis
   * - Four lanes
     - 252.4
     - 63.1 mW each, from the lane's own sign-off, 42.1 mW of it kernel
       macros
   * - Table macros and top logic
     - 33.7
     - the top's own run, Liberty, with the specified 2.5 mW added to each
       table macro
   * - Block
     - 286.1
     - 409 mA in each rail, 22.7 mA a bump on average

These figures are estimates. The kernel macros count at their Liberty power
(5.5 mW a macro) with the specified 1.5 mW added, 7.0 mW against the 1.5 mW
given for analysis, so the macro current is 4.7 times the specified. The
table macros likewise count at their Liberty power plus the specified 2.5 mW.
The activity comes from a simulation without cell delays, so glitch power is
left out.

Bumps
~~~~~

The bumps stand on a 50 um grid, VDD and VSS alternating along every row and
column, so no two bumps are closer than 50 um. The grid is centred on the die
with every 16 um pad inside it. For this die that gives 9 columns from
x = 26.044 um and 4 rows from y = 24.495 um, 18 VDD and 18 VSS bumps.

The analysis feeds each bump at 16 source points on M9, eight along each of
the two straps of the bump's net under the pad (x = bump + 2.5 and - 7.5 um
for VDD, - 2.5 and + 7.5 um for VSS, y = bump ± 1, 3, 5 and 7 um), so 288
points a rail. ``scripts/bump_sources.py`` derives the points from the die
outline, and ``flow/vce_top/pdn.tcl`` places the M9 straps by the same rule.

Drop
~~~~

The limit is 3% of the supply at 1.25 times the virus power, so 2.4% at the
virus power. The lane has 0.5% of it, from its M6 pins to its cells, and the
top 1.9%, from the bumps to the lane pins and the top's cells. The top's
analysis takes each lane as one load at its own run's power. The table gives
``signoff``'s figures for the lane, and for the changed top of release 1.3
with the bumps 50 um apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Power
     - VDD
     - VSS
     - Limit
   * - Lane
     - make-signoff-10
     - 63.1 mW
     - 0.423% (2.96 mV)
     - 0.397% (2.78 mV)
     - 0.5%
   * - Top
     - make-signoff-13
     - 286.1 mW
     - 1.833% (12.8 mV)
     - 1.877% (13.1 mV)
     - 1.9%

Added together, the worst figures give 2.26% on VDD and 2.27% on VSS against
2.4% at the virus power (2.82% and 2.84% at 1.25 times it, against 3%).
Release 1.2's top, analysed with a bump site every 25 um (36 bumps a rail),
gave 1.504% and 1.509%. No
flat analysis of both levels was run. The top's analysis takes each lane's
current in at the middle of its M6 pins, which puts the top's worst points
at the lanes' middles (doc/physical_top.rst).
Every figure in this table is an estimate, for the reasons given under Power
and drop.

Macros and models
-----------------

The macros are the kit's fake memories. Their views are what timing and power
rest on, and neither has a layout.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Views
     - Simulation model
   * - ``fakeregfile_64x64``
     - kernel store, 64 words of 64 bits, one read and one write port
     - 6 a lane, 24 in all
     - platform LEF and one NLDM Liberty, typical only, used at every corner,
       and no GDS
     - ``sim/fakeregfile_64x64.v``, our own, which stops a simulation on a
       read and a write of one word at one edge once both resets are done
   * - ``fakeram_256x128``
     - table store, 256 words of 128 bits, single port
     - 4
     - platform LEF and one NLDM Liberty, typical only, used at every corner,
       and no GDS
     - ``sim/fakeram_256x128.v``, our own

Because the views are typical only, the macros' cell delays are derated by
10% early and late, against 5% for the rest. In the lane the kernel macros'
clock pins also carry 50 ps of hold uncertainty in place of 8 ps, and the
clock's setup uncertainty. Timing of
paths through either macro is therefore an estimate, and so is every power
and drop figure above.

Hand-off views
--------------

``make LEVEL=vce_lane handoff`` and then ``make LEVEL=vce_top handoff`` write
the views of each level into ``build/<level>/handoff``. The top is built on the
lane's hand-off views and its GDS. Each file is a copy of a stage output or is
written from the final database ``8_final.odb``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``vce_top.gds``
     - the top's layout with the lanes' GDS merged in, in which the table and
       kernel macros stay empty cells
     - stage ``finish``, in which KLayout streams ``final.def`` of
       ``8_final.odb`` and merges the cells' and lanes' GDS
       (``flow/common/merge_gds.py``)
   * - ``vce_top.lef``
     - abstract with the M5 signal pins, the M9 supply straps and obstructions
       on M1 to M9
     - stage ``views``, in its SS session, from ``8_final.odb``
   * - ``vce_top_ss.lib``, ``vce_top_tt.lib``, ``vce_top_ff.lib``
     - late timing views of mode ``func``
     - stage ``views``, one OpenROAD session a corner and mode, from
       ``8_final.odb`` and its SPEF, with the SDC read without its driving
       cells (``flow/common/characterise.tcl``,
       ``flow/common/merge_views.py``)
   * - ``vce_top_ss_early.lib`` and the same for TT and FF
     - early timing views of mode ``func``
     - as above
   * - ``vce_top_shift_ss.lib``, ``vce_top_shift_ss_early.lib`` and the same
       for TT and FF
     - late and early timing views of mode ``shift``
     - as above
   * - ``vce_top.v``
     - netlist without fillers and taps
     - stage ``finish``, from ``8_final.odb``
   * - ``vce_top.spef``
     - parasitics extracted with the platform's ``rcx_patterns.rules``
     - stage ``finish``, in a session of its own, from ``8_final.odb``
   * - ``vce_top.func.sdc``, ``vce_top.shift.sdc``
     - each mode's constraints as the timer reads them on the final tree
     - ``flow/common/handoff.tcl``, from ``8_final.odb`` and its SPEF
   * - ``SHA256SUMS``
     - checksums of the files above
     - ``make handoff``

The lane's hand-off holds the same files for ``vce_lane``. For release
1.2, ``make eco-src`` and then ``make LEVEL=vce_top_eco handoff`` write the
changed top's files, with the same names, into
``build/vce_top_eco/handoff``; its GDS merges release 1.1's lane GDS.

Timing views
~~~~~~~~~~~~

Each corner and mode has a late view and an early view. They differ only in
their clock-to-output arcs, which give the latest and the earliest arrival
at each output, so the chip must read the late view for late arrivals and
the early view for early ones (``read_liberty -max`` and ``-min`` in
OpenSTA). Read alone, the late view makes every hold check at an output
optimistic. The views carry the block's own 5% OCV derates in every arc, so
the chip must not derate the block's arcs again.

Every arc is a table over the clock ramp at ``dsp_clk`` or ``fab_clk``
(10, 25 and 40 ps), setup and hold also over the data edge at the input
(5, 20, 40 and 60 ps), and clock-to-output and the output edge over the
output load. The output tables are measured at 0, 2, 4, 8 and 16 fF, and
past 16 fF the model's slope continues them, so a chip load above 16 fF is
read less accurately. The chip's clock tree must deliver ``dsp_clk`` and ``fab_clk``
with a ramp of at most 40 ps (10 to 90%) at every corner, and every data
input with an edge of at most 60 ps, which the views state as each pin's
``max_transition``. Below 10 ps of ramp or 5 ps of edge the tables are
extended by their first segment. Above 40 ps the clock tables hold their
40 ps values up to 5,000 ps, so that a chip-level session before its own
clock tree is built reads sensible arcs. The views leave out any driving
cell, so the ramp at the pin is all that they assume of the chip's driver.

The resets ``dsp_rst_n`` and ``fab_rst_n`` have no arc. The block's SDC
bounds each from its port to 1,000 ps without clock latency, which a
Liberty arc cannot express, so the chip must take the bound from the
hand-off SDC and leave the block its own share of it (see Open items for
the share measured so far).

On release 1.1, and on release 1.2's changed top with the same lanes,
``make view-check`` found the views at most 2.7 ps optimistic and 2.0 ps
pessimistic against flat timing, at every lane pin and top port, in both
modes and at every corner (it fails beyond 3 ps
optimistic or 15 ps pessimistic). How the arcs are made and how closely
they match the layout is described in
:doc:`physical`, Views, and :doc:`verification`, Liberty views against the
layout. The GDS has no layout for either macro, so the chip's own macro
layouts must be merged in.

Open items
----------

From the README's Status:

- Power and drop rest on the fake macros' Liberty power with the specified
  power added, and timing on typical-only macro views, so they are estimates.
- The top's logic is larger than planned (see :doc:`specification`, Size).
- The views' checked accuracy on release 1.1, and on the changed tops of
  releases 1.2 and 1.3, is at most 2.7 ps optimistic and 2.0 ps pessimistic
  at any lane pin or top port, at every corner and mode (``make
  view-check``, runs/make-signoff-10.rst, runs/make-signoff-11.rst,
  runs/make-signoff-16.rst). Release 1.0's views
  were written at an ideal clock edge and missed the check at the resets
  and at some scan ports, so the chip should use release 1.1's lane views
  and release 1.2's (or 1.1's) top views.
- The resets have no arc by design: the block uses about 96 ps of their
  1,000 ps bound in mode ``func`` and up to 940.6 ps in mode ``shift`` at
  SS at release 1.2, to the status counters through the clear's decode
  (930.2 ps at release 1.1, to the lanes' registers; both through
  ``test_mode``'s bypass), and the chip must leave it
  that share (:doc:`verification`, Liberty views against the layout).
- Release 1.1's top has +8.4 ps of setup at SS in ``signoff`` (+10.3 ps
  flat), under the 20 ps that its ECO aims at, because the ECO's reroute
  lost 15 ps and the stage does not repair a second time
  (runs/top-cap-1.rst). Release 1.2's changed top has +25.4 ps (+17.3 ps
  flat, on a path inside lane 1).
