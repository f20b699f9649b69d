#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_modules  # noqa: E402

CHAINS = 5
PATTERN_BITS = 96
EXPECTED_CLOCK = ["clk", "clk", "clk", "clk", "ring_clk"]
BLOCK = "tsf_slice"


class ChainError(Exception):
    pass


class EditError(Exception):
    pass


@dataclass
class Chain:
    index: int
    flops: int = 0
    inversions: int = 0
    lockups: int = 0
    clocks: set = field(default_factory=set)


def cell_kind(cell):
    if re.match(r"SDF[HL]x", cell):
        return "flop"
    if re.match(r"DLLx|DHLx", cell):
        return "latch"
    if re.match(r"(BUFx|HB\dx)", cell):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", cell):
        return "inverter"
    if re.match(r"ICGx", cell):
        return "gate"
    return "other"


class Design:
    """Loads of the pins that a scan chain may pass, and drivers of clock nets."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            kind = cell_kind(instance.cell)
            for pin, nets in instance.pins.items():
                if not nets:
                    continue
                if instance.cell in blocks and pin == "scan_in":
                    for bit, net in enumerate(reversed(nets)):
                        self.loads.setdefault(net, []).append((instance, f"scan_in[{bit}]"))
                elif (kind, pin) in {("flop", "SI"), ("latch", "D"), ("buffer", "A"), ("inverter", "A")}:
                    self.loads.setdefault(nets[0], []).append((instance, pin))
                elif (kind, pin) in {("buffer", "Y"), ("inverter", "Y"), ("gate", "GCLK")}:
                    self.drivers[nets[0]] = instance
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append((target, "assign"))

    def chain_loads(self, net):
        """Scan inputs reached from a net through buffers and inverters, with the inversions on the way."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.module.directions.get(re.sub(r"\[\d+\]$", "", current)) == "output":
                found.append(("port", current, inversions))
            for load, pin in self.loads.get(current, []):
                if pin == "assign":
                    frontier.append((load, inversions))
                    continue
                kind = cell_kind(load.cell)
                if load.cell in self.blocks and pin.startswith("scan_in"):
                    found.append(("block", (load, int(pin[8:-1])), inversions))
                elif kind == "flop" or kind == "latch":
                    found.append((kind, load, inversions))
                elif kind == "buffer":
                    frontier.append((load.pins["Y"][0], inversions))
                elif kind == "inverter":
                    frontier.append((load.pins["Y"][0], inversions + 1))
        return [entry for entry in found if entry[0] != "port" or re.match(r"scan_out\[\d+\]$", entry[1])]

    def clock_root(self, net):
        for _ in range(64):
            if self.module.directions.get(net) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            net = driver.pins["CLK" if cell_kind(driver.cell) == "gate" else "A"][0]
        return f"clock path too deep at {net}"


def trace(design, index, block_chains):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    visited = set()
    while True:
        loads = design.chain_loads(net)
        if not loads:
            raise ChainError(f"chain {index} breaks after {chain.flops} flops: net {net} reaches no scan input")
        if len(loads) > 1:
            names = ", ".join(str(load[1] if load[0] == "port" else getattr(load[1], "name", load[1])) for load in loads)
            raise ChainError(f"chain {index} branches after {chain.flops} flops at net {net}: {names}")
        kind, load, inversions = loads[0]
        chain.inversions += inversions
        if kind == "port":
            if load != f"scan_out[{index}]":
                raise ChainError(f"chain {index} ends on {load}")
            return chain
        key = id(load[0]) if kind == "block" else id(load)
        if key in visited:
            raise ChainError(f"chain {index} loops back at net {net}")
        visited.add(key)
        if kind == "flop":
            chain.flops += 1
            chain.inversions += 1
            chain.clocks.add(design.clock_root(load.pins["CLK"][0]))
            net = load.pins["QN"][0]
        elif kind == "latch":
            chain.lockups += 1
            net = load.pins["Q"][0]
        else:
            block, bit = load
            if bit != index:
                raise ChainError(f"chain {index} enters {block.name} at scan_in[{bit}]")
            inner = block_chains[bit]
            chain.flops += inner.flops
            chain.inversions += inner.inversions
            chain.lockups += inner.lockups
            for root in inner.clocks:
                chain.clocks.add(design.clock_root(block.pins[root][0]))
            net = list(reversed(block.pins["scan_out"]))[bit]


def trace_level(netlist, top, block_chains):
    modules = read_modules(netlist)
    if top not in modules:
        raise ChainError(f"{netlist} holds no module {top}")
    blocks = {BLOCK} if block_chains else set()
    design = Design(modules[top], blocks)
    return [trace(design, index, block_chains) for index in range(CHAINS)]


def edited_copy(netlist, edit, work):
    copy = work / f"edited_{Path(netlist).name}"
    with open(copy, "w") as output:
        subprocess.run(["sed", "-f", edit, netlist], stdout=output, check=True)
    if subprocess.run(["cmp", "-s", netlist, copy]).returncode == 0:
        raise EditError(f"{edit} changed nothing in {netlist}")
    return str(copy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tsf_slice", "tsf_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist", help="placed slice netlist, for the top's slice instances")
    parser.add_argument("--edit", help="sed script applied to a copy of the level's netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="cell library from sim_cells.py")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--tb", default=str(Path(__file__).with_name("scan_shift_tb.sv")))
    parser.add_argument("--sim", default=os.environ.get("SIM", ""))
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    if not args.sim:
        print("SCAN SHIFT FAIL: no simulator command (SIM)")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    needed = [args.netlist, args.cells, args.tb] + args.models + ([args.slice_netlist] if args.level == "tsf_top" else [])
    for path in needed + ([args.edit] if args.edit else []):
        if not path or not Path(path).is_file():
            print(f"SCAN SHIFT FAIL: missing file {path}")
            return 1

    # CHAIN TRACE
    start = time.time()
    netlist = args.netlist
    try:
        if args.edit:
            netlist = edited_copy(args.netlist, args.edit, work)
        block_chains = None
        if args.level == "tsf_top":
            block_chains = trace_level(args.slice_netlist, BLOCK, None)
        chains = trace_level(netlist, args.level, block_chains)
    except EditError as error:
        print(f"FAIL edit: {error}")
        print(f"SCAN SHIFT FAIL: {args.level}")
        return 1
    except (ChainError, SyntaxError) as error:
        print(f"FAIL trace: {error}")
        print(f"SCAN SHIFT FAIL: {args.level}")
        return 1
    failed = False
    for chain in chains:
        parity = "inverting" if chain.inversions % 2 else "non-inverting"
        print(f"chain {chain.index}: {chain.flops} flops, {chain.inversions} inversions ({parity}), "
              f"{chain.lockups} lockup latches, clocked from {' '.join(sorted(chain.clocks))}")
        if chain.flops == 0:
            print(f"FAIL trace: chain {chain.index} holds no flop")
            failed = True
        if chain.clocks != {EXPECTED_CLOCK[chain.index]}:
            print(f"FAIL trace: chain {chain.index} is clocked from {sorted(chain.clocks)}, not {EXPECTED_CLOCK[chain.index]}")
            failed = True
    print(f"trace: {time.time() - start:.1f} s")

    # SHIFT SIMULATION
    sources = [args.tb, args.cells] + args.models + ([args.slice_netlist] if args.level == "tsf_top" else []) + [netlist]
    plusargs = [f"+chain{chain.index}_length={chain.flops}" for chain in chains]
    plusargs += [f"+chain{chain.index}_invert={chain.inversions % 2}" for chain in chains]
    plusargs += [f"+pattern_bits={PATTERN_BITS}"]
    command = shlex.split(args.sim) + ["--top", "scan_shift_tb", "--seed", args.seed, "-nospecify",
                                       "--timescale", "1ns/1ps", f"+define+SCAN_DUT={args.level}"] + sources + plusargs
    (work / "sim.cmd").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    start = time.time()
    with open(work / "sim.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=os.getcwd())
    elapsed = time.time() - start
    lines = (work / "sim.log").read_text().splitlines()
    for line in lines:
        if line.startswith("chain "):
            print(f"shift {line}")
        elif line.startswith("FAIL "):
            print(f"FAIL shift: {line[5:]}")
    print(f"simulation: {elapsed:.1f} s, log {work / 'sim.log'}")
    verdict = [line.strip() for line in lines if line.strip() in ("SHIFT PASS", "SHIFT FAIL")]
    if verdict != ["SHIFT PASS"] or result.returncode != 0:
        if not verdict:
            print(f"FAIL shift: the simulation ended with exit code {result.returncode} and no verdict")
            for line in lines[-10:]:
                print(f"  {line}")
        failed = True
    print(f"SCAN SHIFT {'FAIL' if failed else 'PASS'}: {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
