import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="the sign-off run's --out folder")
    parser.add_argument("required", nargs="*", help="files that the run must have read")
    args = parser.parse_args()

    report_path = args.run / "report.json"
    try:
        report = json.loads(report_path.read_text())
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL signoff_inputs: no readable record in {report_path}: {error}")
        return 1

    # The parasitics and netlist delivered beside the layout are the run's own,
    # so every built file and constraint that it read must be unchanged.
    faults = []
    for name in args.required:
        if name not in inputs:
            faults.append(f"{name} is not among the files that the run read")
    checked = 0
    for name, digest in sorted(inputs.items()):
        if not name.startswith(("build/", "flow/")):
            continue
        checked += 1
        if not Path(name).is_file():
            faults.append(f"{name} is gone")
        elif sha256(name) != digest:
            faults.append(f"{name} has changed since the run")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL signoff_inputs: {args.run} did not read the files built now; run its sign-off again")
        return 1
    for name in args.required:
        print(f"read {name} {inputs[name]}")
    print(f"PASS signoff_inputs: {args.run} read the {checked} built files and constraints as they are now, verdict {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
