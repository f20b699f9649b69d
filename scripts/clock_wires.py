import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")
SECTION = re.compile(r"^NETS\s+(\d+)\s*;")
KEYWORD = re.compile(r"\+\s+(\w+)")


# NETS SECTION
# Each net statement runs from its "- name" line to the ";" that ends it.
# A clock net carries "+ USE CLOCK". Its wires are the segments of its
# ROUTED, FIXED, COVER and NOSHIELD parts, each started by the keyword or by
# NEW, and its rule is the NONDEFAULTRULE named.
def read_clock_nets(path):
    nets = {}
    expected = None
    count = 0
    with open(path) as handle:
        inside = False
        entry = []
        for line in handle:
            if not inside:
                match = SECTION.match(line)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                break
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            match = NET_START.match(text)
            if not match:
                raise ValueError(f"{path}: net statement not understood: {text[:80]}")
            count += 1
            if not re.search(r"\+\s+USE\s+CLOCK\b", text):
                continue
            nets[match.group(1)] = net_wires(text)
        if inside:
            raise ValueError(f"{path}: NETS section has no end")
    if expected is None:
        raise ValueError(f"{path}: no NETS section")
    if count != expected:
        raise ValueError(f"{path}: {count} nets read, {expected} declared")
    return nets


def net_wires(text):
    body = text.rstrip(";")
    parts = re.split(r"\s(?=\+\s+\w)", body)
    rule = ""
    segments = []
    for part in parts:
        match = KEYWORD.match(part)
        if not match:
            continue
        keyword = match.group(1)
        if keyword == "NONDEFAULTRULE":
            rule = part.split()[2]
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring = part[match.end():]
            for segment in re.split(r"\bNEW\b", wiring):
                segment = " ".join(segment.split())
                if segment:
                    segments.append(f"{keyword} {segment}")
    return rule, sorted(segments)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="A0's finished DEF")
    parser.add_argument("--final", required=True, help="B0's finished DEF")
    parser.add_argument("--name", required=True)
    parser.add_argument("--list", type=int, default=10, help="changed nets to name")
    arguments = parser.parse_args()

    try:
        start = read_clock_nets(arguments.start)
        final = read_clock_nets(arguments.final)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.name} clock_wires: {error}")
        return 1
    if not start:
        print(f"FAIL {arguments.name} clock_wires: {arguments.start} has no clock net")
        return 1

    missing = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    unrouted = sorted(name for name, (rule, segments) in start.items() if not segments)
    changed = []
    for name in sorted(set(start) & set(final)):
        if start[name] != final[name]:
            old_rule, old_segments = start[name]
            new_rule, new_segments = final[name]
            lost = len(set(old_segments) - set(new_segments))
            gained = len(set(new_segments) - set(old_segments))
            rule_note = f", rule {old_rule or 'default'} to {new_rule or 'default'}" if old_rule != new_rule else ""
            changed.append(f"{name} ({lost} of {len(old_segments)} segments gone, {gained} new{rule_note})")

    print(f"FIGURE clock_nets {len(start)}")
    print(f"FIGURE clock_nets_changed {len(changed) + len(missing) + len(added)}")
    for name in unrouted:
        print(f"NOTE {arguments.name}: clock net {name} has no wires in A0")
    faults = []
    if changed:
        faults.append(f"{len(changed)} of {len(start)} clock nets have wires other than A0's")
    if missing:
        faults.append(f"{len(missing)} clock nets of A0 are not clock nets in B0 ({', '.join(missing[:arguments.list])})")
    if added:
        faults.append(f"{len(added)} clock nets are new in B0 ({', '.join(added[:arguments.list])})")
    if faults:
        print(f"FAIL {arguments.name} clock_wires: {'; '.join(faults)}")
        for line in changed[:arguments.list]:
            print(f"  {line}")
        return 1
    print(f"PASS {arguments.name} clock_wires: all {len(start)} clock nets keep A0's wires and rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
