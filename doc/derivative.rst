Derivative at 32 coefficients
=============================

The derivative is the block of release 1.2 with ``NUM_COEFFS`` = 32. Each
lane holds eight ``fakeregfile_64x64`` kernel macros instead of six, so the
block has 36 macros, which is the plan's kernel store. Function, ports,
clocks, modes, register map and throughput are those of revision 2
(doc/interface.rst). Its levels are ``vce32_lane`` and ``vce32_top``, with
the configurations ``signoff/vce32_lane.toml`` and
``signoff/vce32_top.toml``. The hardened block is still the module
``vce_lane``, and the top still ``vce_top``.

This note is the derivative's plan. It derives the sizes, budgets and
floorplan at 32 from the figures of release 1.2, which are given with the
run that measured them. Figures at 32 are estimates until a run of the
derivative replaces them.

Sources
-------

``make vce32-src`` copies revision 2's sources (``make eco-src``, the
release's ``rtl/``, ``model/``, ``tb/`` and ``sim/`` with the patches in
``eco/``) to ``build/vce32/src``, sets ``NUM_COEFFS`` to 32 in the copy's
``rtl/common/vce_pkg.sv`` and writes the case data there with the copy's
model. Nothing else in the sources differs. The RTL, the model and the
testbench read ``NUM_COEFFS`` from the package, so the ``CONFIG`` register
reads 32 and the case scripts carry 32 in their header.

Each level's settings are in ``flow/vce32_lane/level.mk`` and
``flow/vce32_top/level.mk``, which include the release's own and change
only the source folder, the lane's core side and the lane that the top
reads. Release 1.2's stage keys stay as they are.

What differs at 32
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (24)
     - Derivative (32)
   * - Kernel macros a lane, in the block
     - 6, 28 with the table macros
     - 8, 36
   * - Export beats a phase (``kxp_slice`` 0 to n-1)
     - 6
     - 8
   * - Kernel load slices (``kld_slice``)
     - 0 to 5
     - 0 to 7
   * - Nonlinear terms (coefficients 16 and up)
     - 8
     - 16
   * - Coefficients that the table builder uses (3, 4, 5 and 16 up)
     - 11
     - 19
   * - ``CONFIG`` bits 5:0
     - 24
     - 32
   * - Lane cells, synthesized
     - 23,088
     - 32,385 (``make LEVEL=vce32_lane synth``)

The seven-cycle loop, the lane states, the export withdrawal after 256
cycles, the table layout and stream, and every register address stay as
they are. A ``KLD_CMD`` or ``XP_CMD`` write whose slice is ``NUM_COEFFS/4`` or
more ends with ERROR (doc/interface.rst), so slices 6 and 7 are taken at 32.

For random PAM4 symbols the mean of the sum of ``x_k^2`` is 2,728 instead of
768, so steps from 8 up are stable instead of from 6. At step 8 an ``|err|``
below 8 sample units gives no update, and adaptation stops once every error is
that small (doc/specification.rst, Update).

Lane
----

The core is the one that the sizing runs placed at 32 (lane-place-3 in
runs/lane-sizing.rst, doc/physical.rst, Core size): 114.48 um square, with
the 1.08 um inset on each side, so the outline is 116.64 um square and
13,605 um2. The specification's ceiling for the lane outline is 13,700 um2,
so this is the largest core on the 0.54 um row-pair grid that fits.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (24)
     - Derivative (32), estimate
   * - Cell area, placed
     - 3,256.5 um2 (make-signoff-10)
     - 4,386 um2 (lane-place-3)
   * - Cell area, final
     - 3,879.2 um2, 19% over placed
     - about 5,220 um2 at the same growth
   * - Macros with their keep-outs and taps
     - 1,472 um2
     - 1,960 um2
   * - Utilization, final
     - 55.4%
     - about 54.8% of 13,106 um2
   * - Cells, final
     - 28,844
     - about 40,000

The floorplan script derives the rows from ``NUM_COEFFS``. At 32 each row is
two face-to-face pairs: slices 0 to 3 flush with the north core edge, 4 to
7 with the south edge. The pair channel follows the routed pins of a macro
(142 at 24, the same at 32) and stays 14.04 um. The three gaps between the
two pairs of a row and the core edges are spread evenly over the wider core.
The summing tree, the error and step stages and the input stage sit in the
middle band, which is 114.48 - 2 x 28 - 2 x 1.08 = 56.3 um high (40.1 um
at 24).

The slice's 512-bit read and write buses run from each macro to its own
channel's registers, as at 24. What grows is the tree's fan-in (eight
carry-save pairs into the Wallace tree instead of six, one more level of
3:2 counters) and the distance from the outer pairs to the middle band's
east and west ends, about 8 um more than at 24.

Top
---

The top's floorplan script reads the lane's size from its LEF. With the
116.64 um lane it gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
     - Derivation
   * - Outer margin, die edge to lane
     - 9.936
     - as at 24
   * - Channel between lanes
     - 9.936
     - lane pitch 126.576, the multiple of 0.432 um nearest to 116.64 + 10
   * - Die width
     - 516.24
     - 2 x 9.936 + 4 x 116.64 + 3 x 9.936
   * - North band, lane top to core top
     - 90.18
     - as at 24
   * - Die height
     - 215.19
     - 1.08 + 6.21 + 116.64 + 90.18 + 1.08
   * - Area and ratio
     - 111,090 um2, 2.40:1
     - at most 114,000 um2 in the specification's limits

Every table macro stands upright over its own lane as at 24, and its pins
face the middle of the die. The builder, kernel I/O, CDC and AHB logic are
placed in the band by the placer. The bump sites are every 25 um, centred on
the die, so the bump array follows the outline: 21 columns and 8 rows, 44
VDD and 40 VSS bumps (``scripts/bump_sources.py``).

Clock budget
------------

The limit is 595 ps from ``dsp_clk`` to every flop and macro, skew within
100 ps, at SS in both modes, flat. In release 1.2 (make-signoff-11, flat
clock report at SS) the sinks lie between 490.8 and 548.6 ps. Flat timing on
the same files gives the clock at the input of each lane's root buffer
(``u_laneN/clkbuf_0_dsp_clk/A``) at 301.2 to 308.2 ps, so the lanes' own
trees take about 187 to 243 ps from there. The top's tree builder holds the
lane pins at ``LANE_CLOCK_TARGET`` (200 ps) on its own estimate, before
extraction and with the lane as its view, so that figure is not the one we
budget. The lane alone, driven at its pin by a ``BUFx4``, clocks its sinks
215.6 to 265.9 ps after the pin.

.. list-table::
   :header-rows: 1

   * - Part, late arrival at SS, flat
     - Release 1.2
     - Derivative, budget
   * - Port to the lanes' root buffers
     - 301.2 to 308.2 ps
     - at most 315 ps
   * - Lane root buffer to lane sinks
     - about 187 to 243 ps
     - at most 265 ps, spread at most 75 ps
   * - Flat insertion
     - 490.8 to 548.6 ps (57.8 ps skew)
     - at most 580 ps, skew at most 90 ps

- The lane is built first, and its own clock report (the lane alone, from
  its pin) must stay within 290 ps and 75 ps of skew before the top's tree is
  built. The lane's tree spans 116.64 um instead of 100.44 and has about 40%
  more sinks (about 5,250), which can add a buffer level.
- The four root buffer inputs are spot pins of the derivative's flat timing
  and flat clock report (``FLAT_SPOT_PINS`` in ``flow/vce32_top/level.mk``),
  so the top row is measured in every run.
- The top's lane trunk runs from the port to the lane pins over about 281 um
  instead of 264 um for the farthest lane at 24. ``LANE_CLOCK_TARGET`` is set
  from the lane's measured tree, so that the flat sinks meet the budget, and
  ``LANE_TREE_OFFSET`` is derived again from the lane's views.
- The lane's tree as built for release 2.0 (runs/vce32-lane-3.rst,
  runs/vce32-lane-4.rst): clock gates whose sinks stand on both sides of a
  kernel macro get a copy on the far side, and every net is routed globally
  again before detailed routing, so that the clock nets keep their layers.
  Alone from its pin it clocks its sinks 211.4 to 278.7 ps after the pin at
  SS, a spread of 67.3 ps, within the 290 ps and 75 ps above.
- The tree builder balances the top's register tree against the subtrees
  behind the output stages' clock gates below the lanes, which leave its
  tree afterwards. At 32 this padded the register tree to 623 ps at SS and
  the lanes with it (runs/vce32-top-1.rst). The derivative's tree script
  (``flow/vce32_top/cts.tcl``) takes the builder's delay buffers on
  ``dsp_clk`` out, and the top's own balancing pads the early subtrees to
  the lanes' arrival instead (546.5 ps in a trial).
- The lane's clock nets route on M5 and M6, which pass over the kernel
  macros (runs/vce32-lane-2.rst).
- ``shift`` times the same tree with the clock gates held open, and is held
  to the same limits.

Table builder
-------------

The builder evaluates 64 patterns of one phase, eight a cycle, from the
window coefficients and their multiples by 3, 9 and 27. At 32 it uses 19
coefficients instead of 11, so its carry-save trees take 19 operands per
pattern and its prepare stage forms more multiples. The RTL is written for
up to 32 coefficients (``vce_table_builder``), with a 26-bit window sum. The
largest window sum at 32 is 19 x 27 x 32,768 = 16.8 million, which needs 25
bits and a sign.

The builder's worst path at 24 ended on ``next_phase`` (release 1.1: +8.4 ps
at SS in the top's sign-off), a control path whose depth does not follow
the coefficient count. A visit's export takes eight beats instead of six and
its evaluation eight cycles as before, so the builder keeps pace with the
export at 32.

Power and drop
--------------

Static drop is linear in current. The limit is shared as 0.5% inside a lane
and 1.9% from the bumps to the lane pins and top cells, at the virus power.
A kernel macro draws 7.0 mW in sign-off's power (5.5 mW from its Liberty
view and the specified 1.5 mW), so the macros are 42.1 mW of a lane's
63.1 mW at 24.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (signoff)
     - Derivative, estimate
   * - Lane virus power
     - 63.1 mW (macros 42.1 mW, cells 21.0 mW)
     - about 85.5 mW (macros 56.1 mW, cells x 1.40)
   * - Lane drop, worst rail
     - 0.423%
     - about 0.435%, at about 3% more cell power density
   * - Block power
     - 286.1 mW
     - about 382 mW
   * - Current a lane M6 supply pin
     - 5.0 mA (18 strap pairs)
     - 5.8 to 6.0 mA (21 pairs)
   * - Current a VSS bump
     - 22.7 mA (18 bumps, 50 um apart whatever the net)
     - about 24.8 mA (22 bumps)
   * - Top drop, worst rail
     - 1.877% (release 1.3's changed top, make-signoff-13)
     - not estimated with these bumps. The figure of 1.75 to 1.86% was
       derived for a bump site every 25 um (40 VSS bumps)

Sign-off takes each lane's current into the top's grid at the middle of each
of the lane's M6 supply pins (doc/physical_top.rst, Sizing for the lanes'
current), so the top's drop follows the current of a pin and of a bump. The
top's floorplan drop analysis (``make LEVEL=vce32_top ir-floorplan``) on the
lane with the release's grid gave 1.76% on VDD and 1.88% on VSS at 85.5 mW a
lane, and 1.94% on VSS at 88 mW (runs/vce32-lane-1.rst). The top's M7, M8
and M9 straps are already at the widest the deck allows at their minimum
spacing. The derivative's lane therefore has a second set of M6 supply
straps halfway between the release's (``flow/vce32_lane/pdn.tcl``), a VDD
and VSS pair every 2.7 um, which halves each pin's current. With them the
same analysis gives 1.21% and 1.31%. The lane's own grid gains the same
straps, and M6 carries 25% supply metal instead of 12%.

Scan and resets
---------------

Each lane keeps four chains and the top four. At 32 a lane holds about 5,050
scan flops, so its chains are about 1,260 long (937 at 24), and a load at
100 MHz takes about 13 us. The reset ports are bounded to 1,000 ps in mode
``shift``, where ``test_mode`` takes them straight to the reset logic. In
release 1.2 that path takes 940.6 ps at SS, through the counter clear's
decode in the top's north band. The wider die adds about 32 um to the reset
nets from the north port to the far ends of the band.

Checks
------

Every check of the release runs on the derivative's levels: ``signoff`` on
both configurations, the floorplan checks of both levels, scan shift through
all 20 chains, four-state reset, SLVT share, the clock reports, flat timing,
the flat clock agreement, the view check and the drop maps. The lane's
floorplan check holds the final utilization between 52% and 56%.
