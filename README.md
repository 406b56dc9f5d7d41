# Esraj-VCE

Esraj-VCE is the Volterra channel identifier of a four-lane PAM4 receiver. For
every received sample, each lane predicts the sample from the 16 decided
symbols around it with a third-order Volterra kernel set chosen by the ADC
interleave phase, and moves that kernel set along the LMS gradient, one update
per lane per cycle. The top evaluates each lane's model over every
three-symbol pattern and phase, keeps the result as a table of reference
levels, and streams it to the lane's sequence detector. It is built in ASAP7 at
1.0 GHz as four copies of one hardened partition (`vce_lane`, with its
`fakeregfile_64x64` kernel macros) and a top (`vce_top`, four
`fakeram_256x128` table macros, an AHB-Lite register port on a 500 MHz fabric
clock).

![The release 1.x block after routing: four lanes with their cells coloured by slice, the table macros and the top's units in the north band, the output stages in the strip below the lanes (release 1.1)](runs/vce_top_block.png)

Two products are built from the same sources. They differ in the number of
coefficients a kernel set holds, which sets the kernel macros a lane.

| | Release 1.2 and 1.3 | Release 2.0 |
|---|---|---|
| Coefficients a kernel set (`NUM_COEFFS`) | 24 | 32, the plan's figure |
| Kernel macros a lane, macros in the block | 6, 28 | 8, 36 (the plan's kernel store) |
| Levels | `vce_lane`, `vce_top_eco` (an ECO on `vce_top`) | `vce32_lane`, `vce32_top` |
| Placed cells, four lanes and top, at placement | 117,914 | 159,349 (4 x 33,321 + 26,065) |
| Cells on the final databases | 144,371 (1.3: 144,383) | 193,540 (4 x 39,975 + 33,640) |
| Make command | `make signoff` | `make signoff-vce32` |
| State | release 1.3 (the slave's fixes) signed off: SIGNOFF PASS and `signoff run --release` PASS at both levels, and every check of our own passes (make-signoff-16) | lane signed off; top not signed off (open) |
| Record | runs/release-1.3.rst; runs/make-signoff-12.rst to runs/make-signoff-16.rst | runs/make-signoff-vce32-1.rst, runs/make-signoff-vce32-2.rst |

Of the block's planned figures, release 1.2 meets the cell count (about
116,000 placed cells) with 28 macros instead of 36, and release 2.0 has the
plan's 36 macros at about 159,000 placed cells, well above the plan's
116,000. Both have the register map's revision 2 (the counter clear, `ID`
0x5643_4502); the `CONFIG` register reads the coefficient count, so software
can tell them apart.

## Targets

### Release 2.0

Figures come from release 2.0's first build: the lane
`vce32-lane-12` and the top `vce32-top-3` of commit 7b1476c (make-signoff-vce32-1, runs/make-signoff-vce32-1.rst), timed by
`signoff` on extracted parasitics unless a row says otherwise. The lane gave the same
figures again in make-signoff-vce32-2 (vce32-lane-13), with the clock slew row from that build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| DSP clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz; the top's floor 20 ps | lane +23.5 ps; top +27.2 ps (`func`), +166.0 ps (`shift`); flat +23.5 ps (`func`), +115.0 ps (`shift`) | release 2.0 |
| Hold at SS and FF, 8 ps uncertainty | at least +10 ps at FF | lane +15.3 ps (FF); top +15.6 ps (FF); flat +15.3 ps at FF in `func`; **-13.5 ps at FF in `shift`, AHB write-data inputs (open)** | release 2.0 |
| Scan shift, mode `shift` | 100 MHz | `signoff` passes in `shift` at both levels; scan shift simulation through every chain passes (lane 4, top 20) | release 2.0 |
| Insertion delay, `dsp_clk` to every flop and macro, flat | at most 595 ps | 439.7 to 548.5 ps at SS, 329.2 to 417.3 ps at TT, 264.6 to 342.6 ps at FF | `make LEVEL=vce32_top clock-report` |
| Clock skew, flat | at most 100 ps | **108.8 ps at SS (open)**, 88.1 ps at TT, 78.1 ps at FF; lane alone 67.3 ps at SS | `make clock-report` |
| Clock slew, every clock-tree pin, every corner | 60 ps | lane: 57.5 ps at SS, 52.4 ps at TT, 50.9 ps at FF (make-signoff-vce32-2); top **67.0 ps at SS on 5 pins (open)**, 63.6 ps at TT and 62.7 ps at FF on 1 pin, flat; `signoff` 43.7 ps (lane), 46.9 ps (top) | `make clock-report` |
| Throughput | 1 update per lane per cycle | 1.0 (`FIGURE updates_per_lane_cycle`) | bench `+test=workload` at 32 |
| SLVT share | at most 28% of cells | lane 11.98%; top 10.15% | `make slvt` |
| Cells | lane at most 52,000, top at most 57,000 synthesized | lane 32,377 synthesized, 33,321 placed, 39,975 final; top 24,132 synthesized, 26,065 placed, 33,640 final | release 2.0 |
| Partition outline and utilization | at most 13,700 um2, square, 54% | 116.64 um square (13,605 um2), 55.1% | `signoff`, `make LEVEL=vce32_lane check-final` |
| Block outline, channels | at most 114,000 um2, about 2.5:1, 12 um | 516.24 x 215.19 um (111,090 um2), 2.399:1, 9.936 um | `make LEVEL=vce32_top check-final` |
| Static IR drop per rail, virus load | lane 0.5%, top 1.9% at 1.0 x | lane 0.344% VDD, 0.317% VSS at 84.9 mW; top 1.20% VDD, 1.30% VSS at 373.7 mW with the earlier bump model (a site every 25 um), not yet analysed with bumps 50 um apart. Estimates: macro power is Liberty's plus the specified figure | release 2.0 |
| DRC, LVS | clean | clean at both levels (`signoff`) | release 2.0 |
| Hand-off views against flat timing | our bound: at most 3 ps optimistic, 15 ps pessimistic | passes at every corner and mode: at most 2.7 ps optimistic, 2.4 ps pessimistic | `make LEVEL=vce32_top view-check` |
| Coverage, mutants | 90% of lines and branches | lane 100%/100%, mutants 29 of 30 and 17 of 20; top 99.0%/98.7% | `signoff` |

### Release 1.3

Figures come from release 1.3: make-signoff-16, the steps of `make signoff`
for the lane and the changed top from an empty `build/` at commit 8b03682
(runs/make-signoff-16.rst). The lane is release 1.1's design, built again
with the same figures, and built once more at commit 38154d6 with the
corrected lane SDCs, which gave the same layout and figures
(runs/lane-sdc-1.rst); "top" is the changed top `vce_top_eco`, an ECO on
release 1.1's routed top. Runs are recorded in `runs/runs.csv` and
`runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| DSP clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | lane +14.7 ps; top +13.6 ps; flat across the hierarchy +15.5 ps (`make flat-timing`) | release 1.3 |
| Fabric clock | 500 MHz, asynchronous | within the top's slack, which covers both clocks | release 1.3 |
| Hold at SS and FF, 8 ps uncertainty | no violation | lane +12.4 ps (FF); top +10.9 ps (FF); flat +10.9 ps at FF in both modes | release 1.3 |
| Scan shift, mode `shift` | 100 MHz | `signoff` slack passes in `shift` at both levels (top +72.7 ps at SS); scan shift simulation through all 20 chains passes | release 1.3 |
| Insertion delay, DSP clock port to every flop and macro, flat | at most 595 ps | 498.3 to 556.0 ps at SS, 371.8 to 420.2 ps at TT, 296.0 to 343.2 ps at FF | `make LEVEL=vce_top_eco clock-report`, release 1.3 |
| Clock skew, flat | at most 100 ps | 57.8 ps at SS, 48.4 ps at TT, 47.2 ps at FF; lane alone 50.3 ps at SS | `make clock-report`, release 1.3 |
| Clock slew, every clock-tree pin | 60 ps (`signoff` at TT at register clock pins; ours at every corner and pin) | lane 52.8 ps at SS; top 52.8 ps at SS, flat, 0 of 29,268 pins over; `signoff` 45.1 ps (top) | release 1.3 |
| Port skew at port registers | at most 50 ps | lane 11.9 ps; top 10.4 ps (SS) | release 1.3 |
| Throughput | 1 update per lane per cycle | 1.0 (`FIGURE updates_per_lane_cycle`) | bench `+test=workload` |
| Port budgets (sample 450 ps, table load 500 ps, AHB 800/900 ps) | in the SDC of both modes | `signoff` sdc and constrained pass at both levels | release 1.3 |
| SLVT share | at most 28% of cells | lane 11.64%; top 9.37% | `make slvt`, release 1.3 |
| Cells | about 116,000 | 117,914 placed at release 1.1's placement (4 x 23,705 + 23,094); 144,383 on the final databases (4 x 28,844 + 29,007). The top's logic is about twice the 12,000 planned (doc/specification.rst, Size) | release 1.3 |
| SRAM macros | 6 to 10 per partition | 24 `fakeregfile_64x64` (NUM_COEFFS 24) and 4 `fakeram_256x128` | runs/lane-sizing.rst |
| Partition outline and utilization | square, 54% | 100.44 um square (10,088 um2, at most 10,300), 55.4% | release 1.3 |
| Block outline | about 2.5:1 | 452.1 x 199.0 um (89,961 um2, at most 92,000), 2.27:1: the upright table macros need the height (doc/physical_top.rst) | `make LEVEL=vce_top_eco check-final`, release 1.3 |
| Channels between partitions | at most 12 um | 10.15 um | `make LEVEL=vce_top_eco check-final`, release 1.3 |
| Routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | as specified; `signoff` routing passes at both levels | release 1.3 |
| Static IR drop per rail, virus load, bumps 50 um apart | lane 0.5%, top 1.9% at 1.0 x (3% at 1.25 x in all) | lane 0.423% VDD, 0.397% VSS at 63.1 mW; top 1.833% VDD (12.83 mV), 1.877% VSS (13.14 mV) at 286.1 mW, 18 bumps a rail (runs/release-1.3-top-ir.png). Estimates: macro power is Liberty's plus the specified figure | `signoff`, release 1.3 |
| DRC, LVS | clean, no class beyond a stock block's | clean at both levels; LVS passes at both (the kit has no LVS deck: metal traced to the cells' pins) | release 1.3 |
| Electrical (slew, capacitance, port buffers) | 0.32 ns slew; lane data inputs 60 ps | `signoff` electrical passes at both levels | release 1.3 |
| Hand-off views against flat timing | our bound: at most 3 ps optimistic, 15 ps pessimistic | passes at every corner and mode, lane and top: at most 2.7 ps optimistic, 2.0 ps pessimistic | `make LEVEL=vce_top_eco view-check`, release 1.3 |
| Coverage, mutants | 90% of lines and branches | top bench 99.0% lines, 98.7% branches on the patched RTL; lane 100%, 100%; `signoff` mutants pass at both levels | release 1.3 |

## Status

### Release 1.3

Release 1.3 is the 24-coefficient product with the changes below, made as
the ECO `vce_top_eco` on release 1.1's routed top together with revision 2's
counter clear. Its build is make-signoff-16 (runs/make-signoff-16.rst), the
steps of `make signoff` for the lane, release 1.1's top and the changed top
from an empty `build/` at commit 8b03682, where `signoff` gives SIGNOFF PASS
on the lane and on the changed top and every check of our own passes. These
changes are in both products' sources:

- The register slave ends with ERROR a transfer sampled before it leaves
  reset, four `fab_clk` edges after `fab_rst_n` rises, where it had ended
  OKAY with no effect; software waits 10 ns after releasing `fab_rst_n` or
  repeats the transfer (doc/interface.rst, ERROR responses;
  doc/integration.rst). `STATUS[1]` counts a `LANE_CTL` write from its last
  data-phase cycle, so a `STATUS` read right behind it sees the command. Both
  are `eco/rtl_ahb.patch`, with the bench runs `fab_first` and `ctl_status`
  (`eco/tb_ahb.patch`), which fail without it and pass with it. The slave's
  state register resets to `ST_READY`, and the response registers carry an
  ERROR begun in reset, so synthesis keeps the state's reset state. The
  patched bench passes all 20 runs.
- The shift SDCs of both levels hold `scan_en` at the scan flops' SE pins, so
  their port budgets count from the mean over every register, as `signoff`
  counts them, and the clock gates' SE pins are timed from `scan_en`, with
  each of its paths bounded to one shift period less the setup uncertainty
  (9.7 ns). Flat timing and the views no longer move the case themselves.
- The drop analysis has its bumps 50 um apart whatever their nets, VDD and
  VSS alternating, 18 a rail on release 1.x's die instead of 36
  (`scripts/bump_sources.py`, doc/physical_top.rst, Bumps).
- The interface and specification give the outcome of reads of write-only
  registers, `XP_CMD` while busy, `TBL_CTL` on a waiting or running stream,
  reset values of `XP_STATUS` and `XP_DATA`, and the design's bounds on a
  builder pass, a stream, `STATUS[0]` after a DSP reset and a readback, and
  the stable step settings (from 6 at 24 coefficients, from 8 at 32).

Closed at release 1.3 (make-signoff-16, commit 8b03682, and lane-sdc-1,
commit 38154d6):

- The lane's SDCs give the kernel macros' clock pins the clock's setup
  uncertainty (30 ps, 300 ps in `shift`) beside their 50 ps of hold. With
  the hold figure alone, OpenSTA timed the macro inputs' setup with no
  uncertainty. The lane built with the corrected SDCs has the same netlist,
  DEF, LEF, Liberty views and GDS layout as release 1.3's (runs/lane-sdc-1.rst),
  so the changed top's inputs are unchanged, and the macro inputs keep
  344.3 ps of setup at SS in `func`. On it `signoff` gives SIGNOFF PASS (28
  passed) and `signoff run --release` PASS (29 passed) with release 1.3's
  figures, and the lane's scan shift, SLVT share, clock report and floorplan
  check pass. The changed top's `signoff` and checks were not run again,
  because its inputs did not change.

- The lane: SIGNOFF PASS (28 passed) and `signoff run --release` PASS (29
  passed), with release 1.1's figures; its scan shift, SLVT share, clock
  report and floorplan check pass.
- The changed top: SIGNOFF PASS (30 passed), and `signoff run --release`
  PASS (31 passed, commit 96daa3b, runs/release-1.3.rst), on the final
  database of the ECO's timing round 4 (29,007 cells), with +13.6 ps setup at SS in `func`
  and +72.7 ps in `shift`, +10.9 ps hold at FF, 286.1 mW on the virus load,
  and a static drop with bumps 50 um apart of 1.833% on VDD and 1.877% on
  VSS against the top's 1.9%. DRC, LVS, the bench on the netlist, coverage,
  mutants, frozen (one widened cell excepted) and the ECO's goals (212 cells
  added, 123 removed, 7 resized, 1 moved, 715 nets with new wires) pass.
- Our checks on the changed top: flat timing in both modes at every corner
  (`func` +15.5 ps setup at SS and +10.9 ps hold at FF; `shift` +69.4 ps
  and +10.9 ps), the clock report, the flat clock agreement, the view check
  of its hand-off views, scan shift through all 20 chains, SLVT share, the
  floorplan and table pin checks and the four-state reset check.
- The patched bench passes all 20 runs, `fab_first` and `ctl_status` among
  them.

Open at release 1.3:

- The timing rounds kept +13.6 ps of setup at SS, under the flow's own
  20 ps floor (`SETUP_FLOOR`), which allows for the difference between the
  flow's extraction and `signoff`'s. The two agreed on this database, and
  `signoff` judges setup at 0 ps.
- Release 1.1's top, the ECO's start, was built again in make-signoff-16
  with make-signoff-15's database figures (+8.4 ps setup at SS), and its own
  `signoff` and checks were not run again; they passed in make-signoff-15.

### Release 2.0

Release 2.0 is not made yet. Its second build, make-signoff-vce32-2
(runs/make-signoff-vce32-2.rst), ran from an empty `build/` with the changes
above. The lane `vce32_lane` is signed off in it: `signoff` gives SIGNOFF
PASS (28 passed) with +23.5 ps setup at SS, +15.3 ps hold at FF, 84.9 mW and
0.344% drop, and our clock report now passes at every corner and mode
(57.5 ps slew and 66.0 ps spread at SS), because the ECO stage's slew round
takes clock nets too. Built again at commit 38154d6 with the corrected lane
SDCs, the lane has the same layout, and `signoff` and our lane checks pass
on it with the same figures (runs/lane-sdc-1.rst). The top `vce32_top` stopped at its ECO stage with
OpenROAD's RSZ-0074 (a net whose global route reaches one pin), after a route
stage with no overflow or DRC at -44.5 ps setup at SS. Its open items are
therefore still those measured on make-signoff-vce32-1's top (vce32-top-3),
which stand in `signoff/pending`.

Open at release 2.0:

- The top's ECO stage of vce32-top-4 (RSZ-0074), then its finish, views,
  `signoff` and our own checks.
- The top's `signoff` electrical on vce32-top-3: 364.3 and 340.9 ps at SS on
  two table port nets, over 320 ps. The ECO stage's slew round is set for the
  top and has not run yet.
- Our flat clock report on vce32-top-3: 108.8 ps of skew at SS (the top's
  earliest register at 439.7 ps against a lane register at 548.5 ps) and
  67.0 ps of slew on `clkbuf_wire_0_run_2/A`. The top's register tree now
  aims 40 ps later (572.9 ps on the tree stage's estimate), and the clock
  slew round covers the top as well; neither is measured on a routed top.
- Flat timing of vce32-top-3 in `shift`: hold -13.5 ps at FF from
  `ahb_hwdata` to the `launch_data` registers, measured against the earlier
  shift reference.
- The top's release run, release 2.0's record and a `make signoff-vce32`
  that passes every step from an empty `build/` in one go. The top's shift
  SDC changed during make-signoff-vce32-2, so the next build makes the top's
  stages again from placement.

Closed at release 2.0 (make-signoff-vce32-1 unless noted):

- The derivative's plan (doc/derivative.rst) reviewed before its floorplan
  and tree: findings D1 to D4 in doc/design_review.rst, each fixed or
  covered by a run.
- Sources at 32 by `make vce32-src`, with no second copy of RTL, model or
  bench; one patch of the bench's own (`vce32/tb.patch`). The bench passes
  all of release 1.2's 18 runs at 32, `FIGURE updates_per_lane_cycle 1.0000`;
  coverage and mutants run in the lane's and top's sign-off.
- The lane at 32 (eight macros in two rows of face-to-face pairs, a VSS and
  VDD pair of M6 supply pins every 2.7 um), its tree with clock gates
  copied across their kernel macro (runs/vce32-lane-3.rst), its route
  stage routing every net again before detailed routing, and a slew round
  at the end of its ECO stage (runs/vce32-lane-4.rst,
  runs/make-signoff-vce32-1.rst).
- The top on that lane's views: 516.24 x 215.19 um, four lanes west to east
  along the south edge, each table macro upright over its lane, channels of
  9.936 um (`make LEVEL=vce32_top check-final`).
- CI runs the derivative's `lock,design,bench` at both levels beside
  release 1.2's checks.
- Release 1.2's stage keys were unchanged through make-signoff-vce32-1.
  Release 1.3's shift SDC changes the keys of `vce_top` from placement on,
  and those of `vce_top_eco`, which starts from it.

### Release 1.2

Release 1.2 is commit 2d39ac4 as built by make-signoff-11; `main` has since
added the changes above to its ECO. Release 1.2 is signed off: `signoff run --release` gives SIGNOFF PASS on
`vce_lane` and on the changed top `vce_top_eco` in the project's checkout,
on make-signoff-11's build, where every step of `make signoff` passed
(runs/release-1.2.rst, runs/make-signoff-11.rst).

What changed at the ports and registers: a write to any of lane N's four
counter addresses (`UPD_COUNT`, `HAZ_COUNT`, `SAT_COUNT`, `ERR_SUM`) clears
all four of lane N's counters, whatever the data; it is a DSP-side access
and ends with ERROR while the DSP domain is in reset. `ID` reads
0x5643_4502; revision 1 (releases 1.0 and 1.1, `ID` 0x5643_4501) ignores
such a write (doc/interface.rst). No port, pin, pin order, outline or
clock-tree cell changed (`signoff` frozen against release 1.1's top), and
the lanes are release 1.1's files. The chip takes the top's GDS, netlist,
SPEF and Liberty views again (doc/integration.rst, Revision 2).

Closed at release 1.2:

- Specification, interface and the plan's review before the patch
  (doc/design_review.rst, Counter clear, findings C1 to C6).
- The RTL, model and testbench changes as patches in `eco/`, applied to a
  copy by `make eco-src`; `rtl/`, `model/` and `tb/` stay at release 1.1.
  The patched bench passes all 18 runs, each reset alone and together
  mid-clear among them, and the changed design's `signoff` passes design,
  bench, coverage (99.0% lines, 98.7% branches) and mutants.
- The layout ECO on release 1.1's routed top (`make LEVEL=vce_top_eco
  handoff`, flow/README.rst, Functional ECO): the patch adds 98 cells and
  removes 21 and moves no start cell; the timing round swaps 24 cells to a
  faster threshold voltage on the extracted parasitics and routes nothing
  after the patch. Setup at SS is +25.4 ps against the ECO's 20 ps floor,
  and hold at FF +11.0 ps against release 1.1's +10.9 ps
  (runs/eco-clear-4.rst). The ECO's goals and `[frozen]` table pass in its
  own sign-off configuration, `signoff/vce_top_eco.toml`.
- Our own checks on the changed top: scan shift through all 20 chains,
  four-state reset on the patched RTL, flat timing (+17.3 ps setup at SS,
  +11.0 ps hold at FF), the flat clock report (490.8 to 548.6 ps insertion,
  57.8 ps skew at SS), the view check (at most 2.7 ps optimistic, 2.0 ps
  pessimistic), the SLVT share (9.43%) and the top's floorplan check.
- CI runs the changed design's `lock,design,bench,coverage,mutants` beside
  the present ones.

Release 1.1 is commit 996c062 as built by make-signoff-10
(runs/release-1.1.rst), with `signoff run --release` passing at both levels
on that build. RTL is frozen at commit 21f7222 (runs/rtl-freeze.rst), and
`rtl/`, `model/` and `tb/` have not changed since: revision 2's changes are
the patches in `eco/`.

Closed at release 1.1 (runs/views-1.rst to runs/views-3.rst,
runs/top-cap-1.rst, runs/make-signoff-10.rst):

- Hand-off views of both levels, late and early, for modes `func` and
  `shift` at SS, TT and FF, measured in the layout's own session, one
  corner a session, over the clock ramp and the output load, with no
  driving cell. `make view-check` compares them with flat timing at every
  lane pin and top port, and passes at every corner and mode (at most
  2.7 ps optimistic, 2.0 ps pessimistic against bounds of 3 and 15 ps).
- The top is built and timed on the lanes' hand-off views, and the ECO's
  setup floor is 20 ps, the top's own need. `signoff` and flat timing pass
  at every corner and mode (before-and-after table in
  runs/make-signoff-10.rst).
- Every lane input has a buffer at its pin, and the top's route stage
  repairs every load within 25% of its limit, which cleared the lane
  output that failed `signoff` electrical in make-signoff-9.
- `make signoff` from a clean checkout passed every step, the view check
  included, and `signoff/pending` has no row.

Closed at release 1.0 and still holding:

- Specification, interface, integration notes and review table (`doc/`),
  bit-exact model (`model/`), full RTL of both levels, and the
  self-checking testbench with 14 runs (two of them, the S3 collision and
  counter saturation, on RTL only). CI runs lock, every bench run, design,
  bench, coverage and mutants on every landing.
- Our own checks pass: scan shift through every chain of both levels, SLVT
  share, the lane's floorplan (55.4%), the top's floorplan (outline ratio,
  lane order and channels, upright table macros over their lanes, pin edges
  and routing layers), four-state reset, flat timing and the flat clock
  report at every mode and corner.
- The ECO stage's DRT-1231 fix (runs/eco-1231.rst), and repeatability:
  make-signoff-10's final databases are byte-identical to those of the
  trials of the same scripts (make-signoff-9's lane, top-cap-1's top).
- IR maps per rail for both levels, with the workload window that produced
  them, drawn from the release runs (runs/release-1.1-lane-ir.png,
  runs/release-1.1-top-ir.png).
- Lane mutant draw 100 (DRAIN shortened) is caught by a check on the lanes'
  ports in the probe build, which `tb/run_bench.sh` and CI run; `signoff`'s
  mutants still count it as a survivor (doc/verification.rst).

Open:

- Release 1.1's own top (`vce_top`, the ECO's start) stays at +8.4 ps of
  setup at SS, under its 20 ps floor, because its route-stage ECO repaired
  on the global-route estimate (runs/top-cap-1.rst); release 1.3's changed
  top has +13.6 ps (release 1.2's +25.4 ps).
- The figures for power and drop rest on the fake macros' Liberty power with
  the specified macro power added on top, and on typical-only macro timing,
  so they are estimates.
- The resets have no Liberty arc. Release 1.2's changed top used up to
  940.6 ps of their 1,000 ps bound in mode `shift` at SS (release 1.1:
  930.2 ps), since the clear's decode lies on the reset path through
  `test_mode`'s bypass, and the chip must leave it that share
  (doc/integration.rst). In release 1.3's flat timing the worst such path,
  `dsp_rst_n` to a lane's reset register, arrives at 911.4 ps.
- Sign-off's `lock` check has nothing to compare in a clone outside the
  project's own folder (N/A in make-signoff-11); `signoff lock` and the
  release runs pass it in the project's checkout.
- make-signoff-11 did not build release 1.1's levels again: its clone held
  make-signoff-10's lane and top folders, whose stage keys equal those of
  commit 2d39ac4. A rebuild from an empty `build/` reproduced the lane's
  database, netlist, LEF, Liberty and SDC and the top's database, netlist
  and DEF byte for byte (SPEF and GDS differ only in their write dates,
  runs/make-signoff-11.rst).

## Use

The tools the project needs are on the build machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only
`signoff`'s SIGNOFF PASS signs a level off.

The test command, which CI runs:

    signoff run signoff/vce_top.toml --only lock,design,bench,coverage,mutants

CI (`.ci/run`) also runs every testbench run (`tb/run_bench.sh`, the RTL-only
ones too), builds the lane through placement, checks its floorplan and scan
settings, and runs `signoff --early` on both levels. Other targets:

    tb/run_bench.sh                     # the testbench runs without signoff
    make LEVEL=vce_lane finish          # the lane to GDS
    make LEVEL=vce_lane handoff         # hand-off views in build/vce_lane/handoff
    make LEVEL=vce_top handoff          # the top, on the lane's final views
    make signoff                        # both levels and the changed top, signoff and our own checks
    make eco-src                        # revision 2's patches applied to a copy in build/eco/src
    make LEVEL=vce_top_eco handoff      # the counter clear ECO on the top, and its views
    make vce32-src                      # the derivative's sources at 32 coefficients in build/vce32/src
    make signoff-vce32                  # the derivative's two levels, signoff and our own checks
    make LEVEL=vce_top flat-timing      # flat timing across the hierarchy
    make LEVEL=vce_top view-check       # both levels' hand-off views against flat timing
    make LEVEL=vce_top clock-report     # flat clock insertion, skew and slew
    make LEVEL=vce_top check-final      # the top's outline, lanes, table macros, pin edges and layers
    make LEVEL=vce_top ir-floorplan     # drop analysis of the top's grid
    make LEVEL=vce_lane image CHECKPOINT=8_final.odb   # then the same for vce_top: the block picture

`build/` holds every generated file and is not committed. `flow/README.rst`
describes the stages and settings, and `flow/checks.mk` our own checks.

## Documents

- `doc/specification.rst`: the function, formats, pipeline, resets, test and sizes.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: notes for the chip team.
- `doc/physical.rst`, `doc/physical_top.rst`: floorplans, grids, trees and budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench runs, mutation results and known misses.
- `runs/`: one row a run in `runs.csv`, sign-off figures in `signoff.csv`, and
  a record of each run that decided something.
