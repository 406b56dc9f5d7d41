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

![The whole block after routing: four lanes with their cells coloured by slice, the table macros and the top's units in the north band, the output stages in the strip below the lanes (top-final-7)](runs/vce_top_block.png)

The design is **not signed off**. In `make signoff` from a clean checkout of
commit 452e4d1 (make-signoff-3) the lane gives SIGNOFF PASS and passes every
own check. The top passes 27 of `signoff`'s checks and fails one: clock slew
at TT on two word-slot registers of table port 2 (69.5 ps against 60 ps).
Our flat clock report and flat timing of the whole block also fail there.
The later commits remove the causes of the slew and skew misses: their top
(top-final-8, built in the working tree at the landed commit and not yet
through `signoff`) passes our flat clock report at every corner and mode,
but misses flat setup by 100.4 ps at SS on paths into the lanes. Open items
are under Status and in `signoff/pending`.

## Targets

Figures come from make-signoff-3 (commit 452e4d1, lane lane-final-10, top
identical to top-final-6) unless a row names top-final-8 (the landed
commit's scripts, working tree, files of the flow). Runs are recorded in `runs/runs.csv` and
`runs/signoff.csv`. Timing is `signoff`'s, on extracted parasitics, unless a
row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| DSP clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | lane +14.6 ps; top +31.7 ps. Flat across the hierarchy **-17.0 ps at SS: missed** (make-signoff-3), **-100.4 ps** (top-final-8), both into a lane's input registers | make-signoff-3, top-final-8 |
| Fabric clock | 500 MHz, asynchronous | within the top's +31.7 ps, which covers both clocks | make-signoff-3 |
| Hold at SS and FF, 8 ps uncertainty | no violation | lane +11.6 ps (FF); top +2.9 ps (FF); flat +4.3 ps at SS, +2.9 ps at FF | make-signoff-3 |
| Scan shift, mode `shift` | 100 MHz | `signoff` slack passes in `shift` at both levels; scan shift simulation through all 20 chains passes | make-signoff-3 |
| Insertion delay, DSP clock port to every flop and macro, flat | at most 595 ps | 464.3 to 521.0 ps at SS, 283.2 to 321.9 ps at FF (top-final-8); 451.3 to 580.1 ps at SS (make-signoff-3) | `make clock-report` |
| Clock skew, flat | at most 100 ps | 56.7 ps at SS, 45.2 ps at TT, 38.7 ps at FF (top-final-8); **128.8, 105.2, 89.9 ps: missed** in make-signoff-3 (lane alone 44.3 ps) | `make clock-report` |
| Clock slew, every clock-tree pin | 60 ps (`signoff` at TT at register clock pins; ours at every corner and pin) | lane 50.4 ps at SS; top 56.3 ps at SS (top-final-8); make-signoff-3 **69.5 ps at TT at two word slots: `signoff` fails** | make-signoff-3, top-final-8 |
| Port skew at port registers | at most 50 ps | lane 12.7 ps; top 32.2 ps (SS) | make-signoff-3 |
| Throughput | 1 update per lane per cycle | 1.0 (`FIGURE updates_per_lane_cycle`) | bench `+test=workload` |
| Port budgets (sample 450 ps, table load 500 ps, AHB 800/900 ps) | in the SDC of both modes | `signoff` sdc and constrained pass at both levels | make-signoff-3 |
| SLVT share | at most 28% of cells | lane 11.7%; top 9.4% | `make slvt`, make-signoff-3 |
| Cells | about 116,000 | 116,394 placed (4 x 23,565 + 22,134); 142,675 on the final databases (4 x 28,696 + 27,891). The top's logic is about twice the 12,000 planned (doc/specification.rst, Size) | make-signoff-3 |
| SRAM macros | 6 to 10 per partition | 24 `fakeregfile_64x64` (NUM_COEFFS 24) and 4 `fakeram_256x128` | runs/lane-sizing.rst |
| Partition outline and utilization | square, 54% | 100.44 um square (10,088 um2, at most 10,300), 55.3% | lane-final-10 |
| Block outline | about 2.5:1 | 452.1 x 199.0 um (89,961 um2, at most 92,000), 2.27:1: the upright table macros need the height (doc/physical_top.rst) | make-signoff-3 |
| Channels between partitions | at most 12 um | 10.15 um | make-signoff-3 |
| Routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | as specified; `signoff` routing passes at both levels | make-signoff-3 |
| Static IR drop per rail, virus load | lane 0.5%, top 1.9% at 1.0 x (3% at 1.25 x in all) | lane 0.423% VDD, 0.397% VSS at 63.1 mW; top 1.503% VDD, 1.508% VSS at 285.7 mW. Estimates: macro power is Liberty's plus the specified figure | make-signoff-3 |
| DRC, LVS | clean, no class beyond a stock block's | clean at both levels; LVS passes at both (the kit has no LVS deck: metal traced to the cells' pins) | make-signoff-3 |
| Electrical (slew, capacitance, port buffers) | 0.32 ns slew | lane 313.2 ps, top 304.3 ps worst at SS; port buffers pass | make-signoff-3 |
| Coverage | 90% of lines and branches | top bench 99.0% lines, 98.7% branches; lane 100%, 100% | CI, make-signoff-3 |

## Status

RTL is frozen at commit 21f7222 (runs/rtl-freeze.rst). No RTL change was
made since.

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  bit-exact model (`model/`), full RTL of both levels, and the
  self-checking testbench with 14 runs (two of them, the S3 collision and
  counter saturation, on RTL only). CI runs lock, every bench run, design,
  bench, coverage and mutants on every landing.
- The flow of both levels from synthesis to GDS and the hand-off views
  (`make handoff`), and `make signoff`, which ran end to end from a clean
  checkout (runs/make-signoff-3.rst).
- `vce_lane`: SIGNOFF PASS in make-signoff-3 (27 checks), and every own
  check: scan shift, SLVT share, floorplan (55.3%), clock report at every
  corner and mode (skew 44.3 ps, slew 50.4 ps at SS), hold +11.6 ps at FF
  against the 10 ps that it keeps for flat timing (runs/lane-final-10.rst).
- `vce_top` in make-signoff-3: drc clean with M7 straps of 0.608 um, port
  skew 32.2 ps, data slew within 0.32 ns, static drop 1.50% and 1.51%,
  slack in both modes, outline, scan shift through all 20 chains, SLVT
  share (runs/make-signoff-3.rst, runs/top-final-5.rst).
- Repeatability: the clean checkout's final databases of both levels are
  byte-identical to the working tree's builds of the same commit.
- Our flat clock report passes at every corner and mode in top-final-8
  (skew 56.7 ps and slew 56.3 ps at SS): the output stages have a trunk of
  their own, every subtree is balanced to the lanes' sinks, no slot clock
  tree crosses a table macro, and far clock ports drive a buffer beside
  them (doc/physical_top.rst, runs/top-final-7.rst, runs/top-final-8.rst).
- IR maps per rail for both levels from make-signoff-3, with the workload
  window that produced them (runs/vce_lane_ir.png, runs/vce_top_ir.png,
  runs/make-signoff-3.rst).

Open:

- `vce_top` is not signed off. make-signoff-3 (452e4d1) fails `signoff`'s
  clock slew at TT on two word slots of port 2 (69.5 ps), whose clock tree
  crossed the table macro. The landed commits fix the cause; their top
  (top-final-8) has not been through `signoff`, nor through a clean
  `make signoff`.
- Flat setup at SS: -100.4 ps in top-final-8 (-82.3 ps in top-final-7,
  -17.0 ps in make-signoff-3) on kernel load paths into `u_lane0` and
  `u_lane1`. The lane's hold repair put `HB4xp67` delay cells on its
  `kld_data` inputs, and with the slow edge of the top's wire the first
  takes some 360 ps instead of about 130 ps. The lane's view does not show
  it, so the top's own timing passes (runs/top-final-7.rst).
- The flat clock skew missed 100 ps in five attempts (trial 107.8 ps,
  top-final-3 206.9, top-final-4 180.2, top-final-5 115.6, top-final-6
  128.8 ps at SS) before top-final-7 and top-final-8 met it; each has its
  record.
- The ECO stage's retry on DRT-1231 runs end to end, but on the two routed
  tops where it was needed it ended with 93 and 139 violations
  (runs/top-final-2.rst). The top aims its repair after global routing at
  20 ps, and no run since has needed an ECO.
- The figures for power and drop rest on the fake macros' Liberty power with
  the specified macro power added on top, and on typical-only macro timing,
  so they are estimates.
- Sign-off's `lock` check has nothing to compare in a clone outside the
  project's own folder (N/A in make-signoff-3); `signoff lock` passes in the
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
