#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

COLUMNS = ["run", "level", "num_coeffs", "stage", "setup_wns_ss_ps", "setup_tns_ss_ps",
           "hold_wns_ff_ps", "hold_tns_ff_ps", "overflow", "drc", "cells", "cell_area_um2",
           "utilization_pct", "slvt_pct", "synth_key", "note"]
STAGES = ["final", "eco", "route", "global_route", "cts", "place", "global_place", "scan", "floorplan"]


def main():
    parser = argparse.ArgumentParser(description="Append one row for a finished run to runs/runs.csv.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--csv", default="runs/runs.csv")
    args = parser.parse_args()

    reports = os.path.join(args.build, "reports")
    # The stage reached is the one whose metrics were written last.
    found = [s for s in STAGES if os.path.isfile(os.path.join(reports, f"{s}.metrics"))]
    if not found:
        sys.exit(f"no stage metrics in {reports}")
    stage = max(found, key=lambda s: os.path.getmtime(os.path.join(reports, f"{s}.metrics")))
    metrics = {}
    with open(os.path.join(reports, f"{stage}.metrics")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"unparsed line in {stage}.metrics: {line.rstrip()}")
            key, value = fields
            metrics[key] = value
    with open(args.package) as handle:
        num_coeffs = re.search(r"NUM_COEFFS\s*=\s*(\d+)", handle.read()).group(1)
    stamps = [name for name in os.listdir(os.path.join(args.build, "stamps")) if name.startswith("synth.")]
    if len(stamps) != 1:
        sys.exit("no single synthesis stamp")
    row = {
        "run": args.run, "level": args.level, "num_coeffs": num_coeffs, "stage": stage,
        "setup_wns_ss_ps": metrics["setup_wns_ss"], "setup_tns_ss_ps": metrics["setup_tns_ss"],
        "hold_wns_ff_ps": metrics["hold_wns_ff"], "hold_tns_ff_ps": metrics["hold_tns_ff"],
        "overflow": metrics.get("overflow", "not routed"), "drc": metrics.get("drc", "not routed"), "cells": metrics["cells"],
        "cell_area_um2": metrics["cell_area_um2"], "utilization_pct": metrics["utilization_pct"],
        "slvt_pct": metrics["slvt_pct"], "synth_key": stamps[0].split(".")[1], "note": args.note,
    }
    new = not os.path.isfile(args.csv)
    with open(args.csv, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[c] for c in COLUMNS))


if __name__ == "__main__":
    main()
