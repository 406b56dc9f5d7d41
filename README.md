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

![The whole block after routing: four lanes with their cells coloured by slice, the table macros and the top's units in the north band, the output stages in the strip below the lanes (release 1.0)](runs/vce_top_block.png)

Release 1.0 is signed off. It is the build of commit 1c39017 by
make-signoff-6, a `make signoff` from a clean checkout that passed every
step, and `signoff run --release` gives SIGNOFF PASS for both `vce_lane` and
`vce_top` on it (runs/release-1.0.rst).

## Targets

Figures come from release 1.0: make-signoff-6, a clean `make signoff` of
commit 1c39017, whose final databases are byte-identical to those of
make-signoff-5 (commit 4388aab), which recorded the sign-off figures. Runs
are recorded in `runs/runs.csv` and `runs/signoff.csv`. Timing is
`signoff`'s, on extracted parasitics, unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| DSP clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | lane +14.6 ps; top +48.8 ps; flat across the hierarchy +17.2 ps (`make flat-timing`) | release 1.0 |
| Fabric clock | 500 MHz, asynchronous | within the top's slack, which covers both clocks | release 1.0 |
| Hold at SS and FF, 8 ps uncertainty | no violation | lane +11.6 ps (FF); top +6.3 ps (FF); flat +6.3 ps at FF (+6.2 ps in `shift`) | release 1.0 |
| Scan shift, mode `shift` | 100 MHz | `signoff` slack passes in `shift` at both levels; scan shift simulation through all 20 chains passes | release 1.0 |
| Insertion delay, DSP clock port to every flop and macro, flat | at most 595 ps | 509.1 to 580.2 ps at SS, 383.1 to 435.8 ps at TT, 311.0 to 352.3 ps at FF | `make clock-report`, release 1.0 |
| Clock skew, flat | at most 100 ps | 71.0 ps at SS, 52.6 ps at TT, 41.3 ps at FF; lane alone 44.3 ps at SS | `make clock-report`, release 1.0 |
| Clock slew, every clock-tree pin | 60 ps (`signoff` at TT at register clock pins; ours at every corner and pin) | lane 50.4 ps at SS; top 49.3 ps at SS, flat, 0 of 29,540 pins over; `signoff` 43.4 ps (top) | release 1.0 |
| Port skew at port registers | at most 50 ps | lane 12.7 ps; top 25.8 ps (SS) | release 1.0 |
| Throughput | 1 update per lane per cycle | 1.0 (`FIGURE updates_per_lane_cycle`) | bench `+test=workload` |
| Port budgets (sample 450 ps, table load 500 ps, AHB 800/900 ps) | in the SDC of both modes | `signoff` sdc and constrained pass at both levels | release 1.0 |
| SLVT share | at most 28% of cells | lane 11.7%; top 9.1% | `make slvt`, release 1.0 |
| Cells | about 116,000 | 116,968 placed (4 x 23,565 + 22,708); 143,719 on the final databases (4 x 28,696 + 28,935). The top's logic is about twice the 12,000 planned (doc/specification.rst, Size) | release 1.0 |
| SRAM macros | 6 to 10 per partition | 24 `fakeregfile_64x64` (NUM_COEFFS 24) and 4 `fakeram_256x128` | runs/lane-sizing.rst |
| Partition outline and utilization | square, 54% | 100.44 um square (10,088 um2, at most 10,300), 55.3% | release 1.0 |
| Block outline | about 2.5:1 | 452.1 x 199.0 um (89,961 um2, at most 92,000), 2.27:1: the upright table macros need the height (doc/physical_top.rst) | release 1.0 (`make LEVEL=vce_top check-final`) |
| Channels between partitions | at most 12 um | 10.15 um | release 1.0 (`make LEVEL=vce_top check-final`) |
| Routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | as specified; `signoff` routing passes at both levels | release 1.0 |
| Static IR drop per rail, virus load | lane 0.5%, top 1.9% at 1.0 x (3% at 1.25 x in all) | lane 0.423% VDD, 0.397% VSS at 63.1 mW; top 1.503% VDD, 1.508% VSS at 286.1 mW. Estimates: macro power is Liberty's plus the specified figure | release 1.0 |
| DRC, LVS | clean, no class beyond a stock block's | clean at both levels; LVS passes at both (the kit has no LVS deck: metal traced to the cells' pins) | release 1.0 |
| Electrical (slew, capacitance, port buffers) | 0.32 ns slew; lane data inputs 60 ps | `signoff` electrical passes at both levels | release 1.0 |
| Coverage | 90% of lines and branches | top bench 99.0% lines, 98.7% branches; lane 100%, 100% | release 1.0 |

## Status

Release 1.0 is commit 1c39017 as built by make-signoff-6
(runs/release-1.0.rst). `signoff run --release` gives SIGNOFF PASS at both
levels on that build, in the project's checkout, and `make handoff` wrote
the views that the record lists with their checksums. The commits after
1c39017 up to aaf5274 add records and documents only. RTL is frozen at commit 21f7222
(runs/rtl-freeze.rst), and no RTL change was made since.

Since release 1.0, the `views` stage also writes characterised hand-off
views of both levels, late and early, for modes `func` and `shift`, with
setup, hold, clock-to-output and output edges measured in the layout's own
session and the output tables measured over load, and `make view-check`
compares them with flat timing. Every lane input now has a buffer at its
pin, and the top is built and timed on the lanes' hand-off views with an ECO
setup floor of 20 ps. make-signoff-9 (commit fdcadbf, a clean `make signoff`)
built both levels: the lane passes every step and the release bars
(`signoff run --release`: SIGNOFF PASS, 29 passed), and the top fails `signoff` electrical on one
lane pin at FF (5.049 fF against 5 fF), so release 1.1 is not made
(runs/make-signoff-9.rst, runs/views-3.rst).

Closed at release 1.0:

- Specification, interface, integration notes and review table (`doc/`),
  bit-exact model (`model/`), full RTL of both levels, and the
  self-checking testbench with 14 runs (two of them, the S3 collision and
  counter saturation, on RTL only). CI runs lock, every bench run, design,
  bench, coverage and mutants on every landing.
- The flow of both levels from synthesis to GDS and the hand-off views
  (`make handoff`), and `make signoff`, which ran end to end from a clean
  checkout and passed every step (runs/make-signoff-6.rst).
- `signoff` gives SIGNOFF PASS at both levels, also with the release bars:
  drc, lvs, IR drop, slack in both modes, port skew, clocks, electrical,
  `lock` and the rest.
- Our own checks pass: scan shift through every chain of both levels, SLVT
  share, the lane's floorplan (55.3%), the top's floorplan (outline ratio,
  lane order and channels, upright table macros over their lanes, pin edges
  and routing layers), four-state reset, flat timing at every mode and
  corner (setup +17.2 ps at SS, hold +6.3 ps at FF), and the flat clock
  report at every corner and mode (skew 71.0 ps, slew 49.3 ps, insertion up
  to 580.2 ps at SS). `signoff/pending` has no row.
- The lane's views hold the top to 60 ps edges at the lane inputs, clock
  chains cross the table macros above the band that the lane signals fill,
  and the ECO stage repairs the top to 45 ps of setup and 5 ps of hold
  (runs/top-final-9.rst, runs/top-final-10.rst, runs/top-final-11.rst).
- The ECO stage's DRT-1231: the router cuts wires at gcell edges, and a
  kept wire ending on such an edge inside a pin leaves that pin without an
  access point. Those nets are now rerouted with the ECO's own, and
  make-signoff-1's case routes clean (runs/eco-1231.rst).
- Repeatability: make-signoff-5 and make-signoff-6 gave byte-identical final
  databases, also identical to the working tree's builds of the same
  scripts (lane-final-10, top-final-11).
- IR maps per rail for both levels, with the workload window that produced
  them, drawn from the release runs (runs/vce_lane_ir.png,
  runs/release-1.0-top-ir.png).
- Lane mutant draw 100 (DRAIN shortened) is caught by a check on the lanes'
  ports in the probe build, which `tb/run_bench.sh` and CI run; `signoff`'s
  mutants still count it as a survivor (doc/verification.rst).

Open at release 1.0:

- Insertion at SS reaches 580.2 ps, 14.8 ps under the limit: the longer
  clock chains raised the balancing target by 33 ps.
- The Liberty views of both levels take every arc at an ideal clock edge,
  and nothing compares them with the layout. The top reads paths out of the
  lanes up to 35 ps early on the lanes' views, and the ECO's 45 ps setup
  floor covers it. There is no view of mode `shift`.
- The figures for power and drop rest on the fake macros' Liberty power with
  the specified macro power added on top, and on typical-only macro timing,
  so they are estimates.
- Sign-off's `lock` check has nothing to compare in a clone outside the
  project's own folder (N/A in make-signoff-6); `signoff lock` and the
  release runs pass it in the project's checkout.

Open after release 1.0 (runs/views-1.rst to runs/views-3.rst,
runs/make-signoff-9.rst):

- `signoff` fails the top's electrical check in make-signoff-9:
  `u_lane2/kxp_data[43]` carries 5.049 fF at FF against the lane views'
  5 fF limit (4.966 fF at SS). The flow repairs capacitance only on the
  global-route estimate, and an ECO repair tried on the routed database
  changed nothing, because its session had no parasitic estimate. Listed in
  `signoff/pending`.
- The view check passes on make-signoff-9 at every corner and mode: at
  most 2.7 ps optimistic and 2.0 ps pessimistic at any lane pin or top
  port. Flat timing passes there too (+17.3 ps setup at SS, +11.0 ps hold
  at FF), and the flat clock report gives 490.3 to 548.2 ps of insertion
  and 57.9 ps of skew at SS. These figures are not released.
- No release 1.1: it needs a `make signoff` that passes every step.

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
    make signoff                        # both levels, signoff and our own checks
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
