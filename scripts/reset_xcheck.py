#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys


class CheckError(Exception):
    pass


# Icarus reports these for the RTL as it stands, and they change no result.
KNOWN_BUILD_NOTES = re.compile(r"^\S+:\d+: sorry: constant selects in always_\* processes are not fully supported")

RUN_LINE = re.compile(r"^(XCHECK (RELEASE|UNKNOWN|ACCESS|ERROR|READ|TIMEOUT|SUMMARY) .*|RESET XCHECK (PASS|FAIL)"
                      r"|\S+:\d+: \$finish called at \d+ \(1ps\))$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="scripts/reset_xcheck.sv")
    parser.add_argument("--models", default="sim/*.v")
    parser.add_argument("--packages", default="sim/*_pkg.sv", help="read ahead of the models")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--id", default="56434501", help="the ID register's value, hex")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"missing tool {tool}")
    if not os.path.isfile(args.design):
        raise CheckError(f"missing file {args.design}")
    with open(args.design) as handle:
        design = json.load(handle)
    files = list(design["files"])
    for item in args.replace:
        original, copy = item.split("=", 1)
        if original not in files:
            raise CheckError(f"{original} is not a design file")
        files[files.index(original)] = copy
    models = sorted(glob.glob(args.models))
    if not models:
        raise CheckError(f"no models match {args.models}")
    models = sorted(glob.glob(args.packages)) + models
    for path in files + models + [args.bench]:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    os.makedirs(args.out, exist_ok=True)

    # Build
    binary = os.path.join(args.out, "reset_xcheck.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "reset_xcheck_tb", f"-Preset_xcheck_tb.ID_VALUE=32'h{args.id}"] \
        + files + models + [args.bench]
    build = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    with open(os.path.join(args.out, "iverilog.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode != 0:
        raise CheckError(f"iverilog failed:\n{build.stderr[-3000:]}")
    notes = 0
    for line in (build.stdout + build.stderr).splitlines():
        if KNOWN_BUILD_NOTES.match(line):
            notes += 1
        elif line.strip():
            raise CheckError(f"unparsed iverilog line '{line}'")

    # Run
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=args.timeout)
    with open(os.path.join(args.out, "vvp.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckError(f"vvp exited with {run.returncode}:\n{(run.stdout + run.stderr)[-3000:]}")
    verdict = None
    summary = None
    for line in (run.stdout + run.stderr).splitlines():
        if not RUN_LINE.match(line):
            raise CheckError(f"unparsed simulator line '{line}'")
        if line.startswith("RESET XCHECK"):
            if verdict is not None:
                raise CheckError("two verdicts from the bench")
            verdict = line.split()[-1]
        if line.startswith("XCHECK SUMMARY"):
            summary = line
        if not line.startswith("XCHECK ACCESS"):
            print(line)
    if verdict is None or summary is None:
        raise CheckError("the bench ended without its summary and verdict")
    print(f"{len(files)} design files, {len(models)} models, {notes} known iverilog notes")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR: {error}\nRESET XCHECK FAIL")
        sys.exit(1)
    except subprocess.TimeoutExpired as error:
        print(f"ERROR: time-out after {error.timeout} s: {error.cmd[0]}\nRESET XCHECK FAIL")
        sys.exit(1)
