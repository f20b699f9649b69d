import re
import sys


def fail(message):
    print(f"FAIL activity: {message}")
    sys.exit(1)


# VCD
def read_vcd(path, start_ps, end_ps):
    signals = {}
    codes = {}
    scope = []
    values = {}
    last_time = {}
    toggles = {}
    high = {}
    time = None
    with open(path) as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width = int(words[2])
                code = words[3]
                name = words[4]
                lsb = 0
                if len(words) > 6 and words[5].startswith("["):
                    range_match = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                    lsb = int(range_match.group(2) or range_match.group(1))
                signals[".".join(scope + [name])] = (code, width, lsb)
                codes[code] = width
        else:
            fail(f"{path} has no $enddefinitions")

        def change(code, bits):
            width = codes[code]
            bits = bits.rjust(width, "0" if bits[0] in "01" else bits[0])
            old = values.get(code)
            since = last_time.get(code, start_ps)
            if old is not None:
                counts = toggles.setdefault(code, [0] * width)
                ons = high.setdefault(code, [0] * width)
                for index in range(width):
                    if old[index] == "1":
                        ons[index] += time - since
                    if old[index] != bits[index] and old[index] in "01" and bits[index] in "01":
                        counts[index] += 1
            values[code] = bits
            last_time[code] = time

        for line in dump:
            if not line or line[0] == "$":
                continue
            head = line[0]
            if head == "#":
                time = min(int(line[1:]), end_ps)
            elif head in "01xzXZ":
                change(line[1:].strip(), head.lower())
            elif head in "bB":
                bits, code = line[1:].split()
                change(code, bits.lower())
    if time is None:
        fail(f"{path} holds no time step")
    time = end_ps
    for code in list(values):
        change(code, values[code])
    return signals, toggles, high


# NETLIST
# Registers keep their RTL name and bit ahead of the "$_" suffix that
# synthesis adds; clock gates keep the path of their cell.
def read_instances(paths):
    flops = []
    gates = []
    inputs = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    port = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    for path in paths[:1]:
        with open(path) as netlist:
            for line in netlist:
                match = port.match(line)
                if match:
                    msb, lsb, name = match.groups()
                    if msb is None:
                        inputs.append(name)
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        inputs.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
                elif pattern.match(line) and not line.startswith("module"):
                    break
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = pattern.match(line)
                if not match:
                    continue
                cell, name = match.groups()
                name = name.lstrip("\\")
                if cell.startswith("SDF") or cell.startswith("DFF"):
                    flops.append((name, cell))
                elif cell.startswith("ICG"):
                    gates.append(name)
    return flops, gates, inputs


def bit_of(signals, toggles, high, name, window):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    base, bit = match.group(1), match.group(2)
    entry = signals.get(base)
    if entry is None:
        return None
    code, width, lsb = entry
    index = width - 1 - (int(bit) - lsb if bit is not None else 0)
    if not 0 <= index < width:
        return None
    count = toggles.get(code, [0] * width)[index]
    duty = high.get(code, [0] * width)[index] / window
    return count, duty


def main():
    vcd, scope, start_ns, end_ns, period_ns, clocks, output = sys.argv[1:8]
    netlists = sys.argv[8:]
    start_ps = round(float(start_ns) * 1000)
    end_ps = round(float(end_ns) * 1000)
    window = end_ps - start_ps
    if window <= 0:
        fail(f"window {start_ns} to {end_ns} ns has no length")
    cycles = window / (float(period_ns) * 1000)
    signals, toggles, high = read_vcd(vcd, start_ps, end_ps)
    flops, gates, inputs = read_instances(netlists)
    if not flops:
        fail("no registers found in " + " ".join(netlists))

    lines = []
    matched = 0
    for name, cell in flops:
        rtl = scope + "." + re.sub(r"\$_.*$", "", name).replace("/", ".")
        found = bit_of(signals, toggles, high, rtl, window)
        if found is None:
            continue
        matched += 1
        count, duty = found
        pin = "QN" if cell.startswith("SDF") or "QN" in cell else "Q"
        # An inverting output is high while the register holds 0.
        if pin == "QN":
            duty = 1.0 - duty
        lines.append(f"set_power_activity -pins [get_pins {{{name}/{pin}}}] -activity {count / cycles:.6f} -duty {duty:.4f}")
    gated = 0
    for name in gates:
        rtl = scope + "." + name.replace("/", ".") + ".GCLK"
        found = bit_of(signals, toggles, high, rtl, window)
        if found is None:
            continue
        gated += 1
        count, duty = found
        lines.append(f"set_power_activity -pins [get_pins {{{name}/GCLK}}] -activity {count / cycles:.6f} -duty {duty:.4f}")

    driven = 0
    for name in inputs:
        found = bit_of(signals, toggles, high, scope + "." + name, window)
        if found is None:
            continue
        driven += 1
        count, duty = found
        lines.append(f"set_power_activity -input_ports [get_ports {{{name}}}] -activity {count / cycles:.6f} -duty {duty:.4f}")

    # A clock port carries the clock as the window saw it: a gated slice
    # clock has fewer edges than the clock that the constraints define, and
    # the timer takes clock activity from the clock alone.
    for name in clocks.split(","):
        found = bit_of(signals, toggles, high, scope + "." + name, window)
        if found is None:
            fail(f"clock port {name} not in {vcd}")
        count = found[0]
        if count == 0:
            lines.append(f"delete_clock [get_clocks {name}]")
        else:
            lines.append(f"create_clock -name {name} -period {2.0 * window / count:.3f} [get_ports {name}]")

    with open(output, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    print(f"NOTE activity: {matched} of {len(flops)} registers, {gated} of {len(gates)} clock gates and "
          f"{driven} of {len(inputs)} input bits matched in {vcd}, {cycles:.0f} cycles")
    share = 100.0 * matched / len(flops)
    print(f"FIGURE matched_registers_pct {share:.1f}")
    if share < 75.0:
        fail(f"only {share:.1f}% of the registers matched the dump")


main()
