#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np


# DUMP

def under_scope(path, scope):
    """Path below scope, or None where path is not inside it."""
    for at in range(len(path) - len(scope) + 1):
        if path[at:at + len(scope)] == scope:
            return path[at + len(scope):]
    return None


def read_header(stream, scope):
    """Time unit in seconds, and the signals under scope as {code: [(name, width, msb, lsb, ranged)]}."""
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    path = []
    signals = {}
    unit = None
    words = []
    for line in stream:
        words += line.split()
        if not words or words[-1] != "$end":
            continue
        keyword = words[0]
        if keyword == "$scope":
            path.append(words[2])
        elif keyword == "$upscope":
            path.pop()
        elif keyword == "$timescale":
            found = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
            if not found:
                raise SystemExit(f"power_activity: unparsed time scale: {' '.join(words)}")
            unit = int(found.group(1)) * units[found.group(2)]
        elif keyword == "$var":
            # $var KIND WIDTH CODE NAME [RANGE] $end
            width, code, name = int(words[2]), words[3], words[4]
            msb, lsb, ranged = width - 1, 0, False
            if len(words) == 7:
                found = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                if not found:
                    raise SystemExit(f"power_activity: unparsed range: {' '.join(words)}")
                msb = int(found.group(1))
                lsb = msb if found.group(2) is None else int(found.group(2))
                ranged = True
            below = under_scope(path, scope)
            if below is not None:
                signals.setdefault(code, []).append((".".join(below + [name]), width, msb, lsb, ranged))
        elif keyword == "$enddefinitions":
            if unit is None:
                raise SystemExit("power_activity: the dump has no time scale")
            return unit, signals
        words = []
    raise SystemExit("power_activity: the dump ends inside its header")


def bit_array(text, width):
    bits = np.frombuffer(text.encode(), dtype=np.uint8).astype(np.int64) - 48
    if bits.size and (bits.max() > 1 or bits.min() < 0):
        raise SystemExit(f"power_activity: value other than 0 or 1: b{text}")
    if bits.size < width:
        bits = np.concatenate([np.zeros(width - bits.size, dtype=np.int64), bits])
    return bits


def count(arguments):
    scope = arguments.scope.split(".")
    with open(arguments.dump) as stream:
        unit, signals = read_header(stream, scope)
        if not signals:
            raise SystemExit(f"power_activity: no signal under {arguments.scope} in {arguments.dump}")
        by_name = {entry[0]: code for code, entries in signals.items() for entry in entries}
        for needed in (arguments.clock, arguments.reset):
            if needed not in by_name:
                raise SystemExit(f"power_activity: {arguments.scope}.{needed} is not in the dump")
        clock_code = by_name[arguments.clock]
        reset_code = by_name[arguments.reset]
        widths = {code: entries[0][1] for code, entries in signals.items()}

        # Bits are held MSB first, as the dump writes them
        value = {code: np.zeros(width, dtype=np.int64) for code, width in widths.items()}
        toggles = {code: np.zeros(width, dtype=np.int64) for code, width in widths.items()}
        high = {code: np.zeros(width, dtype=np.int64) for code, width in widths.items()}
        since = dict.fromkeys(widths, 0)
        one = np.ones(1, dtype=np.int64)
        zero = np.zeros(1, dtype=np.int64)

        window = {"start": None, "reset_high": False, "edges": 0, "last_edge": None}
        changes = []

        def settle(time):
            """Applies the changes of one time step. The window opens at the first rising clock edge after
            the reset rose; a change at that edge is counted."""
            if window["start"] is None and window["reset_high"]:
                if any(code == clock_code and bits[0] and not value[code][0] for code, bits in changes):
                    window["start"] = time
                    for code in since:
                        since[code] = time
            counting = window["start"] is not None
            for code, bits in changes:
                old = value[code]
                if counting:
                    high[code] += old * (time - since[code])
                    toggles[code] += old != bits
                    since[code] = time
                    if code == clock_code and bits[0] and not old[0]:
                        window["edges"] += 1
                        window["last_edge"] = time
                    if code == reset_code and not bits[0]:
                        raise SystemExit(f"power_activity: {arguments.reset} falls at {time}, inside the window")
                elif code == reset_code:
                    window["reset_high"] = bool(bits[0])
                value[code] = bits
            changes.clear()

        time = 0
        for line in stream:
            head = line[:1]
            if head == "#":
                settle(time)
                time = int(line[1:])
            elif head in ("0", "1", "x", "z", "X", "Z"):
                code = line[1:].strip()
                if code in widths:
                    if head not in ("0", "1") and window["start"] is not None:
                        raise SystemExit(f"power_activity: {head} on {signals[code][0][0]} at {time}")
                    changes.append((code, one if head == "1" else zero))
            elif head in ("b", "B"):
                text, code = line[1:].split()
                if code in widths:
                    if window["start"] is None:
                        text = re.sub(r"[xzXZ]", "0", text)
                    changes.append((code, bit_array(text, widths[code])))
            elif head in ("r", "R"):
                raise SystemExit(f"power_activity: real value in the dump: {line.strip()}")
            elif head != "$" and line.strip():
                raise SystemExit(f"power_activity: unparsed line in the dump: {line.strip()}")
        settle(time)
        end = time

    start = window["start"]
    if start is None:
        raise SystemExit(f"power_activity: no rising edge of {arguments.clock} after {arguments.reset} rose")
    if window["edges"] < 2 or end <= start:
        raise SystemExit("power_activity: the window holds fewer than two clock edges")
    for code in since:
        high[code] += value[code] * (end - since[code])

    period = (window["last_edge"] - start) / (window["edges"] - 1)
    with open(arguments.counts, "w") as output:
        output.write(f"# scope {arguments.scope}\n")
        output.write(f"# time_unit {unit:g}\n")
        output.write(f"# window_start {start}\n")
        output.write(f"# window_end {end}\n")
        output.write(f"# clock_edges {window['edges']}\n")
        output.write(f"# clock_period {period:.6f}\n")
        output.write("signal\ttransitions\thigh\n")
        for code, entries in signals.items():
            for name, width, msb, lsb, ranged in entries:
                step = -1 if msb >= lsb else 1
                for position in range(width):
                    row = f"\t{toggles[code][position]}\t{high[code][position]}\n"
                    if ranged:
                        output.write(f"{name}[{msb + step * position}]{row}")
                    if not ranged or width == 1:
                        output.write(f"{name}{row}")
    print(f"power_activity: window {start * unit * 1e9:.3f} ns to {end * unit * 1e9:.3f} ns, "
          f"{window['edges']} rising edges of {arguments.clock} at {period * unit * 1e9:.4f} ns; "
          f"{sum(widths.values())} bits under {arguments.scope} written to {arguments.counts}")


# NETLIST

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
TRUE_OUTPUT = re.compile(r"^(DFF[HL]Qx|DHLx|DLLx)")


def read_netlist(path):
    """Instances as (name, cell), and the input ports bit by bit."""
    with open(path) as stream:
        text = stream.read()
    instances = [(name.lstrip("\\"), cell) for cell, name in INSTANCE.findall(text)
                 if cell not in ("module", "input", "output", "inout", "wire", "assign")]
    inputs = []
    for direction, msb, lsb, names in PORT.findall(text):
        if direction != "input":
            continue
        for port in (word.strip() for word in names.split(",")):
            if msb == "":
                inputs.append(port)
            else:
                high_bit, low_bit = int(msb), int(lsb)
                step = -1 if high_bit >= low_bit else 1
                inputs.extend(f"{port}[{index}]" for index in range(high_bit, low_bit + step, step))
    return instances, inputs


def read_macro_outputs(path):
    """Output pins of each cell of a Liberty file, bit by bit: {cell: [pin]}."""
    with open(path) as stream:
        text = stream.read()
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        ends = [re.search(rf"\b{key}\s*:\s*(\d+)", body) for key in ("bit_from", "bit_to")]
        if None in ends:
            raise SystemExit(f"power_activity: bus type {name} of {path} has no bit range")
        types[name] = (int(ends[0].group(1)), int(ends[1].group(1)))
    outputs = {}
    cells = re.split(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    for cell, body in zip(cells[1::2], cells[2::2]):
        pins = outputs.setdefault(cell, [])
        for kind, name, head in re.findall(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
            if not re.search(r"\bdirection\s*:\s*output\b", head):
                continue
            if kind == "pin":
                pins.append(name)
                continue
            bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", head)
            if not bus_type or bus_type.group(1) not in types:
                raise SystemExit(f"power_activity: bus {name} of {cell} in {path} has no known bus type")
            first, last = types[bus_type.group(1)]
            step = -1 if first >= last else 1
            pins.extend(f"{name}[{index}]" for index in range(first, last + step, step))
    return outputs


def tcl_name(name):
    return re.sub(r"([\[\]$\\])", r"\\\1", name)


def annotate(arguments):
    totals = {}
    window = {}
    with open(arguments.counts) as stream:
        for line in stream:
            if line.startswith("#"):
                key, _, number = line[1:].strip().partition(" ")
                window[key] = number
                continue
            if line.startswith("signal\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"power_activity: unparsed line in {arguments.counts}: {line.strip()}")
            totals[fields[0]] = (int(fields[1]), int(fields[2]))
    for key in ("scope", "time_unit", "window_start", "window_end", "clock_edges", "clock_period"):
        if key not in window:
            raise SystemExit(f"power_activity: {arguments.counts} has no {key}")
    length = int(window["window_end"]) - int(window["window_start"])
    cycles = length / float(window["clock_period"])
    seconds = length * float(window["time_unit"])

    instances, inputs = read_netlist(arguments.netlist)
    registers = [(name, cell) for name, cell in instances if REGISTER.match(cell)]
    if not registers:
        raise SystemExit(f"power_activity: no register in {arguments.netlist}")
    macro_outputs = {}
    for path in arguments.liberty:
        macro_outputs.update(read_macro_outputs(path))

    lines = []
    unmatched = []
    spares = 0
    rate_sum = 0.0
    for name, cell in sorted(registers):
        pin = "Q" if TRUE_OUTPUT.match(cell) else "QN"
        if name.startswith("spare_"):
            # Spare flops have D tied low, so Q stays 0 and QN 1
            duty = 0.0 if pin == "Q" else 1.0
            lines.append(f"set_power_activity -pins [get_pins {{{tcl_name(name)}/{pin}}}] "
                         f"-activity 0 -duty {duty:g}")
            spares += 1
            continue
        signal = name.split("$", 1)[0]
        if signal not in totals:
            unmatched.append(name)
            continue
        transitions, time_high = totals[signal]
        duty = time_high / length
        if pin == "QN":
            duty = 1.0 - duty
        rate_sum += transitions / seconds
        lines.append(f"set_power_activity -pins [get_pins {{{tcl_name(name)}/{pin}}}] "
                     f"-activity {transitions / cycles:.6g} -duty {duty:.6g}")

    # Macro outputs hold state, like registers, and would otherwise carry no activity at all
    macro_pins = 0
    for name, cell in sorted(instances):
        for pin in macro_outputs.get(cell, []):
            signal = f"{name}.{pin}"
            if signal not in totals:
                unmatched.append(signal)
                continue
            transitions, time_high = totals[signal]
            lines.append(f"set_power_activity -pins [get_pins {{{tcl_name(name)}/{tcl_name(pin)}}}] "
                         f"-activity {transitions / cycles:.6g} -duty {time_high / length:.6g}")
            macro_pins += 1

    ports = 0
    for port in inputs:
        if port == arguments.clock:
            continue
        if port not in totals:
            unmatched.append(port)
            continue
        transitions, time_high = totals[port]
        lines.append(f"set_power_activity -input_ports [get_ports {{{tcl_name(port)}}}] "
                     f"-activity {transitions / cycles:.6g} -duty {time_high / length:.6g}")
        ports += 1

    if unmatched:
        for name in unmatched:
            print(f"power_activity: no dumped signal for {name}", file=sys.stderr)
        raise SystemExit(f"power_activity: {len(unmatched)} registers, macro outputs or ports of "
                         f"{arguments.netlist} are not in {arguments.counts}")

    matched = len(registers) - spares
    with open(arguments.tcl, "w") as output:
        output.write(f"# Workload activity of {window['scope']} from {window['window_start']} to "
                     f"{window['window_end']} ({seconds * 1e9:.1f} ns, {cycles:.1f} clock cycles),\n")
        output.write(f"# counted from the first rising edge of {arguments.clock} after {arguments.reset} rose. "
                     f"Activity is transitions per clock cycle.\n")
        output.write(f"# {matched} registers, {spares} spare flops, {macro_pins} macro outputs, {ports} input "
                     f"ports. Mean register rate {rate_sum / max(matched, 1):.4g} transitions per second.\n")
        output.write("\n".join(lines) + "\n")
    print(f"power_activity: {matched} registers, {spares} spare flops, {macro_pins} macro outputs and {ports} "
          f"input ports of {arguments.netlist} written to {arguments.tcl} ({cycles:.1f} cycles, "
          f"{seconds * 1e9:.1f} ns)")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    counting = steps.add_parser("count")
    counting.add_argument("dump")
    counting.add_argument("counts")
    counting.add_argument("--scope", default="dpd_tb.dut.u_lane3")
    counting.add_argument("--clock", default="clk")
    counting.add_argument("--reset", default="rst_n")

    annotating = steps.add_parser("annotate")
    annotating.add_argument("counts")
    annotating.add_argument("netlist")
    annotating.add_argument("tcl")
    annotating.add_argument("--clock", default="clk")
    annotating.add_argument("--reset", default="rst_n")
    annotating.add_argument("--liberty", action="append", default=[],
                            help="Liberty file of macros whose outputs are annotated")

    arguments = parser.parse_args()
    if arguments.step == "count":
        count(arguments)
    else:
        annotate(arguments)


if __name__ == "__main__":
    main()
