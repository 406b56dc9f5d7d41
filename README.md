# Esraj-VCE

Esraj-VCE is the Volterra channel identifier of a four-lane PAM4 receiver. For
every received sample, each lane predicts the sample from the 16 decided
symbols around it with a third-order Volterra kernel set chosen by the ADC
interleave phase, and moves that kernel set along the LMS gradient, one update
per lane per cycle. The top evaluates each lane's model over every
three-symbol pattern and phase, keeps the result as a table of reference
levels, and streams it to the lane's sequence detector. It is built in ASAP7 at
1.0 GHz as four copies of one hardened partition (`vce_lane`, six
`fakeregfile_64x64` kernel macros each) and a top (`vce_top`, four
`fakeram_256x128` table macros, an AHB-Lite register port on a 500 MHz fabric
clock).

![The whole block after routing: four lanes with their cells coloured by slice, the table macros and the top's units in the north band, the output stages in the strip below the lanes (release 1.1)](runs/vce_top_block.png)

The same sources also build a derivative at the plan's 32 coefficients
(levels `vce32_lane` and `vce32_top`, eight kernel macros a lane, 36 macros
in the block, doc/derivative.rst), which is to become release 2.0. Its lane
is signed off and its top is not; its state is under Status.

Release 1.2 is signed off. It is revision 2 of the register map, the
counter clear, made as an ECO on release 1.1's routed top (level
`vce_top_eco`), with the lanes unchanged. It is the build of
make-signoff-11, a `make signoff` of commit 2d39ac4 in a fresh clone that
passed every step (release 1.1's levels taken from make-signoff-10's build
by their unchanged stage keys, the ECO and every check run anew), and
`signoff run --release` gives SIGNOFF PASS for
`vce_lane` and for the changed top `vce_top_eco` on it (runs/release-1.2.rst).
Release 1.1 (commit 996c062) and release 1.0 (commit 1c39017) stay
buildable from their commits.

## Targets

Figures come from release 1.2: make-signoff-11, a `make signoff` of commit
2d39ac4 on release 1.1's levels (runs/make-signoff-11.rst). The lane's
figures are release 1.1's, since the lane did not change; "top" is the
changed top of release 1.2. Runs are recorded in `runs/runs.csv` and
`runs/signoff.csv`. Timing is `signoff`'s, on extracted parasitics, unless a
row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| DSP clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | lane +14.7 ps; top +25.4 ps; flat across the hierarchy +17.3 ps (`make flat-timing`) | release 1.2 |
| Fabric clock | 500 MHz, asynchronous | within the top's slack, which covers both clocks | release 1.2 |
| Hold at SS and FF, 8 ps uncertainty | no violation | lane +12.4 ps (FF); top +11.0 ps (FF); flat +11.0 ps at FF (+11.0 ps in `shift`) | release 1.2 |
| Scan shift, mode `shift` | 100 MHz | `signoff` slack passes in `shift` at both levels (top +60.8 ps at SS); scan shift simulation through all 20 chains passes | release 1.2 |
| Insertion delay, DSP clock port to every flop and macro, flat | at most 595 ps | 490.8 to 548.6 ps at SS, 369.3 to 413.9 ps at TT, 295.7 to 337.7 ps at FF | `make clock-report`, release 1.2 |
| Clock skew, flat | at most 100 ps | 57.8 ps at SS, 44.6 ps at TT, 42.0 ps at FF; lane alone 50.3 ps at SS | `make clock-report`, release 1.2 |
| Clock slew, every clock-tree pin | 60 ps (`signoff` at TT at register clock pins; ours at every corner and pin) | lane 52.8 ps at SS; top 55.7 ps at SS, flat, 0 of 29,268 pins over; `signoff` 45.1 ps (top) | release 1.2 |
| Port skew at port registers | at most 50 ps | lane 11.9 ps; top 16.2 ps (SS) | release 1.2 |
| Throughput | 1 update per lane per cycle | 1.0 (`FIGURE updates_per_lane_cycle`) | bench `+test=workload` |
| Port budgets (sample 450 ps, table load 500 ps, AHB 800/900 ps) | in the SDC of both modes | `signoff` sdc and constrained pass at both levels | release 1.2 |
| SLVT share | at most 28% of cells | lane 11.6%; top 9.43% | `make slvt`, release 1.2 |
| Cells | about 116,000 | 117,914 placed at release 1.1's placement (4 x 23,705 + 23,094); 144,371 on the final databases (4 x 28,844 + 28,995). The top's logic is about twice the 12,000 planned (doc/specification.rst, Size) | release 1.2 |
| SRAM macros | 6 to 10 per partition | 24 `fakeregfile_64x64` (NUM_COEFFS 24) and 4 `fakeram_256x128` | runs/lane-sizing.rst |
| Partition outline and utilization | square, 54% | 100.44 um square (10,088 um2, at most 10,300), 55.4% | release 1.1 |
| Block outline | about 2.5:1 | 452.1 x 199.0 um (89,961 um2, at most 92,000), 2.27:1: the upright table macros need the height (doc/physical_top.rst) | release 1.2 (`make LEVEL=vce_top_eco check-final`) |
| Channels between partitions | at most 12 um | 10.15 um | release 1.2 (`make LEVEL=vce_top_eco check-final`) |
| Routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | as specified; `signoff` routing passes at both levels | release 1.2 |
| Static IR drop per rail, virus load | lane 0.5%, top 1.9% at 1.0 x (3% at 1.25 x in all) | lane 0.423% VDD, 0.397% VSS at 63.1 mW; top 1.504% VDD, 1.509% VSS at 286.1 mW. Estimates: macro power is Liberty's plus the specified figure | release 1.2 |
| DRC, LVS | clean, no class beyond a stock block's | clean at both levels; LVS passes at both (the kit has no LVS deck: metal traced to the cells' pins) | release 1.2 |
| Electrical (slew, capacitance, port buffers) | 0.32 ns slew; lane data inputs 60 ps | `signoff` electrical passes at both levels; the worst lane output carries 4.174 fF against the lane views' 5 fF (release 1.1) | release 1.2 |
| Hand-off views against flat timing | our bound: at most 3 ps optimistic, 15 ps pessimistic | passes at every corner and mode, lane and top: at most 2.7 ps optimistic, 2.0 ps pessimistic | `make LEVEL=vce_top_eco view-check`, release 1.2 |
| Coverage | 90% of lines and branches | top bench 99.0% lines, 98.7% branches on the patched RTL; lane 100%, 100% | release 1.2 |

## Status

### Derivative at 32 coefficients (release 2.0, open)

Built from revision 2's sources with `NUM_COEFFS` = 32 (`make vce32-src`,
doc/derivative.rst); release 1.2's sources, scripts and stage keys are
unchanged. The lane level `vce32_lane` is signed off: `signoff run
signoff/vce32_lane.toml` gives SIGNOFF PASS (28 passed) on vce32-lane-6 in
the project's build, at commit 798edd6's settings (runs/vce32-lane-3.rst).
The top `vce32_top` has been built once to its hand-off views on an earlier
lane (vce32-top-2) and not signed off; release 2.0 is not made.

| Item | Target | Measured | Run |
|---|---|---|---|
| Plan reviewed before floorplan and tree | findings fixed or covered | D1 to D4 in doc/design_review.rst | review of doc/derivative.rst |
| Bench at 32 | release 1.2's 18 runs | 18 of 18 pass; `FIGURE updates_per_lane_cycle 1.0000` | `build/vce32/src/tb/run_bench.sh` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | top 99.0%/98.7%, lane 100%/100%; top 30/30 and 19/20, lane 29/30 and 17/20 | `signoff --only` on both configurations, lane in its sign-off |
| Lane cells | at most 52,000 synthesized | 32,377 synthesized, 39,942 placed | vce32-lane-6 |
| Lane outline, utilization | at most 13,700 um2, 54% | 116.64 um square (13,605 um2), 55.1% | vce32-lane-6 |
| Lane setup at SS, hold at FF | met, hold at least +10 ps | +15.2 ps, +11.8 ps (`signoff`) | vce32-lane-6 |
| Lane drop, virus load | 0.5% | 0.344% at 84.9 mW (`signoff`) | vce32-lane-6 |
| Lane clock slew, every tree pin | 60 ps | `signoff` 50.1 ps; ours 53.2 ps at TT, 50.1 ps at FF, **71.9 ps at SS on 4 pins (open)** | vce32-lane-6 |
| Lane clock, alone from its pin at SS | budget 290 ps, spread 75 ps | 210.4 to 290.9 ps, spread 80.5 ps (open) | vce32-lane-6 |
| Top outline | at most 114,000 um2, about 2.5:1, channels 12 um | 516.24 x 215.19 um (111,090 um2), 2.399:1, 9.936 um | vce32-top-2 (`check-final`) |
| Top cells | at most 57,000 synthesized | 24,132 synthesized, 33,640 final | vce32-top-2 |
| Top setup at SS, hold at FF (flow, extracted) | 20 ps floor, at least +10 ps | +20.6 ps, +15.1 ps | vce32-top-2 |
| Top drop at the floorplan (own analysis) | 1.9% | 1.21% VDD, 1.31% VSS at 85.5 mW a lane | runs/vce32-lane-1.rst |

Open, in `signoff/pending` where they have a figure: the lane's clock slew
at SS on 4 pins and its spread (a run without the tree stage's leaf split,
vce32-lane-7, gave 62.6 ps on 2 pins and 67.8 ps of spread, and is the next
change); then the top on the final lane's views, its sign-off, flat timing
and the flat clock report against 595 ps and 100 ps, the view check, the
drop maps, `make signoff-vce32` from an empty `build/` and release 2.0's
`signoff run --release` at both levels.

### Release 1.2

Release 1.2 is signed off: `signoff run --release` gives SIGNOFF PASS on
`vce_lane` and on the changed top `vce_top_eco` in the project's checkout,
on make-signoff-11's build, where every step of `make signoff` passed
(runs/release-1.2.rst, runs/make-signoff-11.rst). Figures in this README
come from that run.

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
  on the global-route estimate (runs/top-cap-1.rst); release 1.2's changed
  top reaches +25.4 ps.
- The figures for power and drop rest on the fake macros' Liberty power with
  the specified macro power added on top, and on typical-only macro timing,
  so they are estimates.
- The resets have no Liberty arc. The changed top uses up to 940.6 ps of
  their 1,000 ps bound in mode `shift` at SS (release 1.1: 930.2 ps), since
  the clear's decode lies on the reset path through `test_mode`'s bypass,
  and the chip must leave it that share (doc/integration.rst).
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
