#!/usr/bin/env python3
"""Compares two readings that scripts/correlate_parasitics.tcl wrote.

Each pair is a reading under test and sign-off's reading of the same level
at the same corner. For each pair it prints the largest and the mean
difference, reading minus sign-off's, of:
  clock  the clock arrival at every register clock pin,
  hold   hold slack at the 200 ends that sign-off reads worst,
  setup  setup slack at the 200 ends that sign-off reads worst,
  slew   the largest slew on the 200 nets that sign-off reads slowest, of
         those that neither reading names as held constant by the mode.
Items that sign-off times and the other reading does not (nets of cells that
the routed stage added after the estimate, say) are left out and counted as
unmatched; items that neither times, such as ends that the mode holds
constant, are left out. With --limits CLOCK HOLD it exits 1
if a pair's largest clock or hold difference is over its limit. A file that
is missing, empty or has an unparsed line, or a kind that a reading lacks,
is an error, never a pass.
"""
import argparse
import math
import sys

WORST = 200
KINDS = ("clock", "hold", "setup", "slew")
LISTS = ("constant",)


def read(path):
    data = {kind: {} for kind in KINDS + LISTS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in KINDS + LISTS:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
            kind, name, value = fields
            try:
                data[kind][name] = float(value)
            except ValueError:
                data[kind][name] = math.nan
    for kind in KINDS:
        if not data[kind]:
            raise SystemExit(f"{path}: no {kind} values")
    return data


def compare(own, signoff):
    rows = {}
    for kind in KINDS:
        timed = [n for n in signoff[kind] if math.isfinite(signoff[kind][n])]
        common = [n for n in timed if n in own[kind] and math.isfinite(own[kind][n])]
        unmatched = len(timed) - len(common)
        names = common
        if kind in ("hold", "setup"):
            names = sorted(common, key=lambda n: signoff[kind][n])[:WORST]
        elif kind == "slew":
            held = set(signoff["constant"]) | set(own["constant"])
            names = sorted((n for n in common if n not in held), key=lambda n: -signoff[kind][n])[:WORST]
        if not names:
            raise SystemExit(f"{kind}: no item that both readings time")
        differences = [own[kind][n] - signoff[kind][n] for n in names]
        largest = max(range(len(names)), key=lambda i: abs(differences[i]))
        rows[kind] = (len(names), unmatched, differences[largest], sum(differences) / len(differences),
                      names[largest], signoff[kind][names[largest]])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("LABEL", "READING", "SIGNOFF"))
    parser.add_argument("--limits", nargs=2, type=float, metavar=("CLOCK_PS", "HOLD_PS"))
    args = parser.parse_args()
    failed = []
    print("| pair | item | compared | unmatched | largest difference (ps) | mean difference (ps) | where | sign-off value (ps) |")
    print("|---|---|---|---|---|---|---|---|")
    for label, own_path, signoff_path in args.pair:
        rows = compare(read(own_path), read(signoff_path))
        for kind, (count, unmatched, largest, mean, name, value) in rows.items():
            print(f"| {label} | {kind} | {count} | {unmatched} | {largest:+.2f} | {mean:+.2f} | {name} | {value:.2f} |")
            if args.limits and kind in ("clock", "hold"):
                limit = args.limits[0] if kind == "clock" else args.limits[1]
                if abs(largest) > limit:
                    failed.append(f"{label} {kind} {largest:+.2f} ps")
    if args.limits:
        verdict = "FAIL " + ", ".join(failed) if failed else "PASS"
        print(f"correlation: {verdict} (clock within {args.limits[0]:g} ps, hold within {args.limits[1]:g} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
