import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    cells = {}
    expected = None
    with open(path) as handle:
        inside = False
        entry = ""
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(entry)
            entry = ""
            if not match:
                raise ValueError(f"{path}: component line not understood")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if not place:
                raise ValueError(f"{path}: {name} has no placement")
            cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if expected is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(cells) != expected:
        raise ValueError(f"{path}: {len(cells)} components read, {expected} declared")
    return cells


# Physical-only cells, memories and blocks are neither in the base nor counted.
def counted(master):
    return STANDARD.search(master) is not None and PHYSICAL.match(master) is None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--cap", type=float, default=0.03)
    arguments = parser.parse_args()

    try:
        start = read_components(arguments.start)
        final = read_components(arguments.final)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.name} eco_size: {error}")
        return 1

    base = sum(1 for master, *_ in start.values() if counted(master))
    added = removed = resized = moved = 0
    for name, (master, x, y, orient) in final.items():
        if not counted(master):
            continue
        if name not in start:
            added += 1
            continue
        old_master, old_x, old_y, old_orient = start[name]
        if old_master != master:
            resized += 1
        elif (old_x, old_y, old_orient) != (x, y, orient):
            moved += 1
    for name, (master, *_) in start.items():
        if counted(master) and name not in final:
            removed += 1

    changed = added + removed + resized + moved
    limit = int(arguments.cap * base)
    for label, value in (("base_cells", base), ("cells_added", added), ("cells_removed", removed),
                         ("cells_resized", resized), ("cells_moved", moved), ("cells_changed", changed),
                         ("cells_cap", limit)):
        print(f"FIGURE {arguments.name} {label} {value}")
    if base == 0:
        print(f"FAIL {arguments.name} eco_size: no standard cells in {arguments.start}")
        return 1
    if changed > limit:
        print(f"FAIL {arguments.name} eco_size: {changed} cells changed, above {limit} "
              f"({arguments.cap:.0%} of {base} standard cells)")
        return 1
    print(f"PASS {arguments.name} eco_size: {changed} cells changed, at most {limit} "
          f"({arguments.cap:.0%} of {base} standard cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
