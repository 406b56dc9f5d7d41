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

![The whole block after routing: four lanes with their cells coloured by slice, the table macros and the top's units in the north band, the output stages in the strip below the lanes (make-signoff-2)](runs/vce_top_block.png)

Release 1.0 is **not signed off**. In `make signoff` from a clean checkout
(make-signoff-2, commits 81b61cf to 9a4b0b9) the lane gives SIGNOFF PASS; the top
passes 24 checks and fails four groups: drc (the width of its M7 supply
straps), clocks (port skew), electrical (slew on the channel wires), and ir
only through `signoff/pending` rows for a drop that it now meets. The items
still open are listed under Status and in `signoff/pending`, and the
release record is runs/release-1.0.rst.

## Targets

Figures come from make-signoff-2, a clean checkout's `make signoff` (lane
lane-final-7, top top-final-3), recorded in `runs/runs.csv` and
`runs/signoff.csv`. Timing is `signoff`'s, on extracted parasitics, unless a
row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| DSP clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | lane +41.5 ps; top +15.0 ps | lane-final-7, top-final-3 |
| Fabric clock | 500 MHz, asynchronous | within the top's +15.0 ps, which covers both clocks | top-final-3 |
| Hold at SS and FF, 8 ps uncertainty | no violation | lane +9.3 ps (FF); top +2.8 ps (FF). Flat across the hierarchy, register to register: +2.8 ps at FF; with the port budgets **-11.3 ps at FF: missed** (the flat session's budgets count from a lane register, doc/physical_top.rst) | lane-final-7, top-final-3 |
| Scan shift, mode `shift` | 100 MHz | `signoff` slack passes in `shift` at both levels; scan shift simulation through all 20 chains passes | make-signoff-2 |
| Insertion delay, DSP clock port to every flop and macro, flat | at most 595 ps | 338.2 to 545.1 ps at SS, 213.7 to 349.6 ps at FF | `make clock-report`, make-signoff-2 |
| Clock skew, flat | at most 100 ps | **206.9 ps at SS, 161.8 ps at TT, 135.9 ps at FF: missed** (lane alone 44.1 ps) | `make clock-report`, make-signoff-2 |
| Clock slew, every clock-tree pin | 60 ps (`signoff` at TT; ours at every corner) | `signoff` passes at TT at both levels; ours **misses**: lane 6 pins at 61.6 to 68.0 ps at SS, top 65 pins, worst 236 ps at SS | make-signoff-2 |
| Port skew at the top's port registers | at most 50 ps | **98.8 ps at SS: missed** | top-final-3 |
| Throughput | 1 update per lane per cycle | 1.0 (`FIGURE updates_per_lane_cycle`) | bench `+test=workload` |
| Port budgets (sample 450 ps, table load 500 ps, AHB 800/900 ps) | in the SDC of both modes | `signoff` sdc and constrained pass at both levels | make-signoff-2 |
| SLVT share | at most 28% of cells | lane 10.8%; top 8.6% | `make slvt`, make-signoff-2 |
| Cells | about 116,000 | 116,394 placed (4 x 23,565 + 22,134); 153,301 on the final databases (4 x 31,075 + 29,001), most of the growth hold buffers. The top's logic is about twice the 12,000 planned (doc/specification.rst, Size) | make-signoff-2 |
| SRAM macros | 6 to 10 per partition | 24 `fakeregfile_64x64` (NUM_COEFFS 24) and 4 `fakeram_256x128` | runs/lane-sizing.rst |
| Partition outline and utilization | square, 54% | 100.44 um square (10,088 um2, at most 10,300), 55.8% | lane-final-7 |
| Block outline | about 2.5:1 | 452.1 x 199.0 um (89,961 um2, at most 92,000), 2.27:1: the upright table macros need the height (doc/physical_top.rst) | top-final-3 |
| Channels between partitions | at most 12 um | 10.15 um | top-final-3 |
| Routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | as specified; `signoff` routing passes at both levels | make-signoff-2 |
| Static IR drop per rail, virus load | lane 0.5%, top 1.9% at 1.0 x (3% at 1.25 x in all) | lane 0.423% VDD, 0.397% VSS at 64.1 mW; top 1.78% VDD, 1.66% VSS at 288.5 mW. Estimates: macro power is Liberty's plus the specified figure | make-signoff-2 |
| DRC, LVS | clean, no class beyond a stock block's | lane passes; top **fails DRC on 151 markers of M7's 640 nm maximum width** (its supply straps); LVS passes at both (the kit has no LVS deck: metal traced to the cells' pins) | make-signoff-2 |
| Electrical (slew, capacitance, port buffers) | 0.32 ns slew | lane passes; top **152 pins over 0.32 ns at SS** on the channel wires to the output stage; port buffers pass | make-signoff-2 |
| Coverage | 90% of lines and branches | top bench 99.0% lines, 98.7% branches; lane 100%, 100% | CI, make-signoff-2 |

## Status

RTL is frozen at commit 21f7222 (runs/rtl-freeze.rst). Later RTL changes need
a reason from a report, a review finding or a failing test; none was made
since.

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  bit-exact model (`model/`), full RTL of both levels, and the
  self-checking testbench with 14 runs (two of them, the S3 collision and
  counter saturation, on RTL only). CI runs lock, every bench run, design,
  bench, coverage and mutants on every landing.
- The flow of both levels from synthesis to GDS and the hand-off views
  (`make handoff`: GDS with the lanes merged, LEF, Liberty by corner, netlist,
  SPEF, SDC by mode), and `make signoff`, which ran end to end from a clean
  checkout (runs/make-signoff-2.rst).
- `vce_lane`: SIGNOFF PASS in make-signoff-2 (27 checks), and again with
  `--release` (28 checks, its record matching). Our scan shift simulation,
  SLVT share and floorplan checks pass on it (lane-final-7).
- `vce_top`: static drop within 1.9% on both rails (1.78% and 1.66%), clock
  slew at TT, port buffers, slack in both modes, the outline goal, scan shift
  through all 20 chains, SLVT share (top-final-3).
- IR maps per rail for both levels from make-signoff-2, with the workload
  window that produced them (runs/lane-final-7.rst, runs/make-signoff-2.rst).
- Flat timing across the hierarchy reads one corner a session, with every
  lane's SPEF, and fails on an unannotated net (runs/make-signoff-2.rst).
- The cause of the drift between the working tree's and a clean checkout's
  lane is found (`optimize_mirroring` settled ties by the checkout's path)
  and removed: without it, the lane's checkpoints from two checkouts and two
  environments were byte-identical (runs/lane-repeat-1.rst, on the scripts of
  commit b7cfe60). A second clean build of the final commits was not run.
- The bench's known misses of the last release are covered: exports after
  write-backs at every step, the S3 collision, counter saturation, and the
  lane mutant of draw 93 (doc/verification.rst).

Open:

- `vce_top` is not signed off (top-final-3, `signoff/pending`):
  - drc: the kit's deck limits M7 to 640 nm, and the grid's M7 supply straps
    are 1.8 um wide. The technology LEF does not give that limit. Straps of
    0.64 um at a 2.16 um pitch drop 1.51% and 1.62% in the floorplan
    analysis (runs/top-grid-1.rst); no routed build has them yet.
  - clocks: port skew 98.8 ps at SS against 50 ps. A second top
    (top-final-4) with taps for the strip below the lanes brought it to one
    register over, `u_table_port1.running_reg`.
  - electrical: 152 pins over the 0.32 ns slew limit at SS on the channel
    wires from the word slots to the output stage below the lanes.
- Our own checks that miss (make-signoff-2): flat clock skew 206.9 ps at SS
  against 100 ps, clock slew at every corner (the top's worst, 236 ps, at a
  long-wire buffer that the tree stage put in the strip below the lanes;
  the lane's 68.0 ps at its macro taps), flat setup of -18.0 ps at SS (from
  `u_lane3/kxp_slice[2]_reg` to the table builder), and flat hold against
  the port budgets (-11.3 ps at FF). The top's tree is the cause of most: the steps that our tree stage runs
  after the tree builder (moves, sizing, splits, taps) unbalance it, and
  three attempts (the trial of runs/lane-final-5.rst at 107.8 ps, top-final-3
  at 206.9 ps, top-final-4 at 180.2 ps) have missed 100 ps. Each is
  recorded; the next attempt is in runs/make-signoff-2.rst.
- The ECO stage's retry on DRT-1231 runs end to end, but on the two routed
  tops where it was needed it ended with 93 and 139 violations
  (runs/top-final-2.rst). The top now aims its repair after global routing
  at 20 ps, so that no ECO runs, and make-signoff-2 needed none.
- Hold inside the lane is +9.3 ps at FF, 0.7 ps short of the 10 ps floor.
- The figures for power and drop rest on the fake macros' Liberty power with
  the specified macro power added on top, and on typical-only macro timing,
  so they are estimates.
- Sign-off's `lock` check has nothing to compare in a clone outside the
  project's own folder (N/A in make-signoff-2); `signoff lock` passes in the
  project's checkout.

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
    make LEVEL=vce_top clock-report     # flat clock insertion, skew and slew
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
