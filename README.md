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

![Top level after placement: four lanes along the south edge, table macros upright in the north band (run top-place-3)](runs/top-place-3.png)

The design is **not signed off**. Both levels are placed at 1.0 GHz; the clock
trees, routing, GDS and the full `signoff` runs are still open (see Status).

## Targets

Figures are from the runs named, recorded in `runs/runs.csv`, at commit
50f63dd unless a row says otherwise. Placement figures use ideal clocks and
estimated wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| DSP clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | lane +82.3 ps, top +65.1 ps (placed) | lane-place-6, top-place-3 |
| Fabric clock | 500 MHz, asynchronous | top fabric paths +266.9 ps (placed) | top-place-3 |
| Scan shift | 100 MHz | met at placement in mode `shift` (lane, top) | lane-place-6, top-place-3 |
| Hold at FF, 8 ps uncertainty | no violation | not repaired yet: lane -29.9 ps, top -13.3 ps | lane-place-6, top-place-3 |
| Insertion delay, DSP clock port to every flop and macro | at most 595 ps | not measured (no clock tree yet) | |
| Clock skew | at most 100 ps | not measured (no clock tree yet) | |
| Throughput | 1 update per lane per cycle | 1.0 (`FIGURE updates_per_lane_cycle`) | bench `+test=workload` |
| Port budgets (sample 450 ps, table load 500 ps, AHB 800/900 ps) | in the SDC of both modes | `signoff --early` sdc check passes at both levels | CI |
| SLVT share | at most 28% of cells | lane 13.6%, top 11.1% (placed) | lane-place-6, top-place-3 |
| Cells | about 116,000 | 115,635 placed (4 x 23,561 + 21,391), before the clock tree and hold repair | lane-place-6, top-place-3 |
| SRAM macros | 6 to 10 per partition | 24 `fakeregfile_64x64` (NUM_COEFFS 24) and 4 `fakeram_256x128` | runs/lane-sizing.rst |
| Partition outline and utilization | square, 54% | 100.44 um square, 48.8% placed (clock tree and hold buffers to come) | lane-place-6 |
| Block outline | about 2.5:1 | 452.1 x 199.0 um, 2.27:1 | top-place-3 |
| Channels between partitions | at most 12 um | 10.15 um | top-place-3 |
| Routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | set in the flow; not routed yet | |
| Static IR drop per rail at 1.25 x virus power | at most 3% (lane 0.5%, top 1.9% at 1.0 x) | lane 0.42% VDD, 0.45% VSS at 41.4 mW (estimate); top 1.47% VDD, 1.69% VSS at the floorplan with a stand-in lane at 40 mW (estimate) | lane-place-6, runs/top_floorplan_ir.rst |

## Status

Closed:

- Specification, interface and review table (`doc/`), bit-exact model
  (`model/`), full RTL of both levels, and the self-checking testbench with 12
  runs. `signoff` passes design, bench, coverage (90% of lines and branches)
  and mutants on the RTL.
- Flow through placement for both levels, with scan flops swapped in and
  stitched by location, clock gates from the RTL, and placed setup met at SS.
- `NUM_COEFFS` set to 24 from the placed cell counts (runs/lane-sizing.rst).

Open:

- Clock trees, hold repair, routing, fill, GDS, views from the routed lane,
  and a full `signoff` run at each level. None of the layout, timing-with-
  parasitics, power, IR, DRC or LVS checks has been run.
- The project's own scripts for the scan shift simulation, the four-state
  reset simulation, flat timing, insertion delay and skew, and the SLVT share
  are not in CI yet.
- The top's logic is 21,391 cells against the 12,000 planned.
- Three mutants change nothing visible at the ports and stand as
  survivors, and a DRAIN shortened from eight to four cycles is not visible
  from the top either (`doc/verification.rst`, known misses).

## Use

The tools the project needs are on the build machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs:

    signoff run signoff/vce_top.toml --only lock,design,bench,coverage,mutants

CI (`.ci/run`) also builds the lane through placement, checks its floorplan
and scan settings, and runs `signoff --early` on both levels. Other targets:

    tb/run_bench.sh                     # the testbench runs without signoff
    make LEVEL=vce_lane place           # synthesis through placement
    make LEVEL=vce_lane views           # lane LEF and Liberty for the top
    make LEVEL=vce_top place            # the top, on the lane views
    make LEVEL=vce_top ir-floorplan     # drop analysis of the top's grid

`build/` holds every generated file and is not committed. `flow/README.rst`
describes the stages.

## Documents

- `doc/specification.rst`: the function, formats, pipeline, resets and test.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: notes for the chip team.
- `doc/physical.rst`, `doc/physical_top.rst`: floorplans, grids and budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench runs, mutation results and known misses.
- `runs/`: one row a run in `runs.csv`, and a record of each run that decided something.
