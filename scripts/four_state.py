#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
BENCH = [HERE / "four_state_slice_probe.sv", HERE / "four_state_tb.sv"]
MACRO_MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv"]
RTL_MODELS = MACRO_MODELS + ["tb/models/ICGx2_ASAP7_75t_R.sv"]


def verdict(message):
    print(f"FOUR STATE FAIL: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", default=os.environ.get("SIM", ""))
    parser.add_argument("--design", default="designs/tsf_top.json")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ in the work folder")
    parser.add_argument("--netlist", help="top netlist, in place of the RTL")
    parser.add_argument("--edit", help="sed script applied to a copy of the top netlist")
    parser.add_argument("--slice-netlist", help="slice netlist, for the top netlist's slice instances")
    parser.add_argument("--cells", help="cell library from sim_cells.py, for netlists")
    parser.add_argument("--case", default="tests/cases/idle")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    if not args.sim:
        return verdict("no simulator command (SIM)")
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    what = f"netlist {args.netlist}" if args.netlist else "RTL"

    # SOURCES
    if not Path(args.design).is_file():
        return verdict(f"missing file {args.design}")
    package = "rtl/tsf_pkg.sv"
    rtl = json.loads(Path(args.design).read_text())["files"]
    if args.patch:
        if not Path(args.patch).is_file():
            return verdict(f"missing file {args.patch}")
        shutil.copytree("rtl", work / "rtl")
        applied = subprocess.run(["patch", "-p1", "-d", str(work), "-i", str(Path(args.patch).resolve())],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            print(applied.stdout + applied.stderr)
            return verdict(f"{args.patch} does not apply")
        rtl = [str(work / path) for path in rtl]
        package = str(work / package)
        what = f"RTL with {args.patch}"
    netlist = args.netlist
    if args.edit:
        if not args.netlist:
            return verdict("an edit needs a netlist")
        if not Path(args.edit).is_file() or not Path(args.netlist).is_file():
            return verdict(f"missing file {args.edit} or {args.netlist}")
        netlist = str(work / f"edited_{Path(args.netlist).name}")
        with open(netlist, "w") as output:
            subprocess.run(["sed", "-f", args.edit, args.netlist], stdout=output, check=True)
        if subprocess.run(["cmp", "-s", args.netlist, netlist]).returncode == 0:
            return verdict(f"{args.edit} changed nothing in {args.netlist}")
        what = f"netlist with {args.edit}"
    if args.netlist:
        sources = [package, args.cells, *MACRO_MODELS, args.slice_netlist, netlist]
    else:
        sources = [*rtl, *RTL_MODELS]
    sources += [str(path) for path in BENCH]
    case_files = [f"{args.case}.{kind}.hex" for kind in ("beats", "blocks", "queries", "info")]
    for path in sources + case_files:
        if not path or not Path(path).is_file():
            return verdict(f"missing file {path}")

    # RUN
    command = shlex.split(args.sim) + ["--top", "four_state_tb", "--seed", args.seed, "-nospecify"]
    command += sources + [f"+case={args.case}"]
    (work / "sim.cmd").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    start = time.time()
    with open(work / "sim.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    lines = (work / "sim.log").read_text().splitlines()
    for line in lines:
        if line.startswith(("FAIL ", "unknown ", "samples ")):
            print(line)
    print(f"simulation: {elapsed:.1f} s, log {work / 'sim.log'}")
    ends = [line.strip() for line in lines if line.strip() in ("FOUR STATE PASS", "FOUR STATE FAIL")]
    if not ends:
        for line in lines[-10:]:
            print(f"  {line}")
        return verdict(f"{what}: the simulation ended with exit code {result.returncode} and no verdict")
    if ends != ["FOUR STATE PASS"] or result.returncode != 0:
        return verdict(what)
    print(f"FOUR STATE PASS: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
