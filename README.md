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

![The lane after routing and fill: six kernel macros, cells coloured by slice (run lane-final-4)](runs/lane-final-4.png)

The design is **not signed off**. The lane gives SIGNOFF PASS on its final
database. The top is routed to GDS; its sign-off and the items still open are
listed under Status and in `signoff/pending`.

## Targets

Figures come from the runs named, recorded in `runs/runs.csv` and
`runs/signoff.csv`. Lane figures are from lane-final-4 and top figures from
top-final-1, both built from commit 40823e2. Timing is `signoff`'s, on
extracted parasitics, unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| DSP clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | lane +43 ps; top +13 ps | lane-final-4, top-final-1 |
| Fabric clock | 500 MHz, asynchronous | within the top's +13 ps, which covers both clocks | top-final-1 |
| Hold at SS and FF, 8 ps uncertainty | no violation | lane +1 ps (FF); top +5 ps. Flat across the hierarchy: -78.6 ps register to register at SS, not yet trusted (signoff/pending) | lane-final-4, top-final-1 |
| Scan shift, mode `shift` | 100 MHz | lane setup +4.97 ns, hold +1 ps; top +238 ps, +5 ps | lane-final-4, top-final-1 |
| Insertion delay, DSP clock port to every flop and macro, flat | at most 595 ps | 409.7 to 579.3 ps at SS, 240.8 to 385.9 ps at FF | `make clock-report`, top-final-1 |
| Clock skew, flat | at most 100 ps | **169.6 ps at SS, 145.0 ps at FF: missed** | `make clock-report`, top-final-1 |
| Throughput | 1 update per lane per cycle | 1.0 (`FIGURE updates_per_lane_cycle`) | bench `+test=workload` |
| Port budgets (sample 450 ps, table load 500 ps, AHB 800/900 ps) | in the SDC of both modes | `signoff` sdc and constrained pass at both levels | lane-final-4, top-final-1 |
| SLVT share | at most 28% of cells | lane 12.1%; top 9.8% | `make slvt` |
| Cells | about 116,000 | 136,883 placed with hold and repair buffers (4 x 27,801 + 25,679); signoff's all-level logic count 109,688. The top alone is 25,679 against 12,000 planned | lane-final-4, top-final-1 |
| SRAM macros | 6 to 10 per partition | 24 `fakeregfile_64x64` (NUM_COEFFS 24) and 4 `fakeram_256x128` | runs/lane-sizing.rst |
| Partition outline and utilization | square, 54% | 100.44 um square, 53.3% on the final database | lane-final-4 |
| Block outline | about 2.5:1 | 452.1 x 199.0 um, 2.27:1 (the upright table macros need the height, doc/physical_top.rst) | top-final-1 |
| Channels between partitions | at most 12 um | 10.15 um | top-final-1 |
| Routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | as specified; `signoff` routing passes at both levels | lane-final-4, top-final-1 |
| Static IR drop per rail, virus load | lane 0.5%, top 1.9% at 1.0 x (3% at 1.25 x in all) | lane 0.423% VDD, 0.444% VSS at 62.9 mW (estimate: macro power 4.5 times the specified); top **3.59% VDD, 2.58% VSS against 1.9%: missed**, at 283 mW | lane-final-4, top-final-1 |
| DRC, LVS | clean, no class beyond a stock block's | pass at both levels (the kit has no LVS deck: metal traced to the cells' pins) | lane-final-4, top-final-1 |
| Coverage | 90% of lines and branches | top bench 99.0% lines, 98.7% branches; lane 100%, 100% | CI, lane-final-4 |

## Status

RTL is frozen at commit 21f7222 (runs/rtl-freeze.rst). Later RTL changes
need a reason from a report, a review finding or a failing test.

Closed:

- Specification, interface and review table (`doc/`), bit-exact model
  (`model/`), full RTL of both levels, and the self-checking testbench with 12
  runs. CI runs lock, design, bench, coverage and mutants on every landing.
- The flow of both levels from synthesis to GDS: scan flops swapped in and
  stitched by location, clock trees with the macros on the register tree and
  the lanes on a trunk of their own at the top, routing, an ECO stage on
  extracted timing, fill and GDS. `make handoff` writes GDS, LEF, Liberty by
  corner, netlist, SPEF and SDC by mode; `make signoff` rebuilds both levels
  and runs `signoff` and our own checks. Its one run from a clean checkout
  signed the lane off and stopped in the top's ECO routing
  (runs/make-signoff-1.rst).
- `vce_lane`: SIGNOFF PASS (28 checks) on lane-final-4, and our own scan shift
  simulation, SLVT share, clock tree and floorplan checks pass on it.
- IR maps per rail for the lane (`runs/vce_lane_ir.png`), with the workload
  window that produced them (runs/lane-final-4.rst).

Open:

- `vce_top`: SIGNOFF FAIL on top-final-1, 24 checks passed. The structure
  and crossings failures were configuration gaps, now filled and passing
  when run alone. Open in `signoff/pending`: static drop (3.59% VDD, 2.58%
  VSS against 1.9%), clock slew at TT (79.6 ps against 60 on 52 pins),
  output slew and port buffers (the top's placement has none), flat clock
  skew (170 ps) and flat hold.
- A trial with the lane's macro taps deeper and the top's leads removed
  (runs/lane-final-5.rst) brought the flat skew to 107.8 ps at SS and
  96.8 ps at FF, but its lane missed the drop at a macro keep-out edge. It is
  not adopted yet.
- The ECO stage's retry on DRT-1231 and the clean-environment `make signoff`
  have not yet run on a failing case or end to end.
- IR maps of the top (`runs/vce_top_ir.png`) show the misses above. They are
  the first, not the final ones.
- Seven mutants of the lane's own draw survive without a better test
  (doc/verification.rst). Three of the top's and one reset case (review S3)
  are known misses there too.
- The figures for power and drop rest on the fake macros' Liberty power with
  the specified macro power added on top, and on typical-only macro timing,
  so they are estimates.
- The top's logic is larger than planned (see the Cells row).

## Use

The tools the project needs are on the build machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs:

    signoff run signoff/vce_top.toml --only lock,design,bench,coverage,mutants

CI (`.ci/run`) also builds the lane through placement, checks its floorplan
and scan settings, and runs `signoff --early` on both levels. Other targets:

    tb/run_bench.sh                     # the testbench runs without signoff
    make LEVEL=vce_lane finish          # the lane to GDS
    make LEVEL=vce_lane handoff         # hand-off views in build/vce_lane/handoff
    make LEVEL=vce_top handoff          # the top, on the lane's final views
    make signoff                        # both levels, signoff and our own checks
    make LEVEL=vce_top flat-timing      # flat timing across the hierarchy
    make LEVEL=vce_top ir-floorplan     # drop analysis of the top's grid

`build/` holds every generated file and is not committed. `flow/README.rst`
describes the stages and `flow/checks.mk` our own checks.

## Documents

- `doc/specification.rst`: the function, formats, pipeline, resets and test.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: notes for the chip team.
- `doc/physical.rst`, `doc/physical_top.rst`: floorplans, grids and budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench runs, mutation results and known misses.
- `runs/`: one row a run in `runs.csv`, sign-off figures in `signoff.csv`, and
  a record of each run that decided something.
