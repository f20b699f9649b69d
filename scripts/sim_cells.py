#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

KIT_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--clock-to-q-ns", default="0.01")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FAIL sim_cells: FLOW_HOME is not set")
    kit = Path(flow_home) / "platforms/asap7/verilog/stdcell"

    sources = []
    for group in KIT_FILES:
        found = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            sys.exit(f"FAIL sim_cells: expected one {group} model file in {kit}, found {len(found)}")
        sources.append(found[0].read_text())

    # Flop and latch outputs get a small delay. The clock reaches a flop
    # through zero-delay buffers and gates, so without it a flop can see its
    # neighbour's new output on the same edge.
    delayed_output = re.compile(r"\bbuf \((QN?), (int_fwire_IQN?)\);")

    text = []
    for threshold in THRESHOLDS:
        for source in sources:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", source)
            text.append(delayed_output.sub(rf"buf #({args.clock_to_q_ns}) (\1, \2);", renamed))

        # Tap and fill cells have no pins and no function
        for cell in ("TAPCELL", "FILLER", "FILLERxp5"):
            text.append(f"`timescale 1ns/10ps\nmodule {cell}_ASAP7_75t_{threshold} ();\nendmodule\n")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(text))
    print(f"sim_cells: {args.output}")


if __name__ == "__main__":
    main()
