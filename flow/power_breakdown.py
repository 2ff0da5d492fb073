import argparse
import csv
import functools
import glob
import json
import os
import re
import sys
import textwrap
import tomllib
from collections import defaultdict

# UNITS
# Registers and SRAMs by instance name, first match wins. Every one must match a line.
UNITS = [
    ("input", ["u_input.*"]),
    ("map index", ["u_index.*"]),
    ("map store", ["u_map_store.*", "g_copy[*].u_lookup.active_map*"]),
    ("map lookup", ["g_copy[*].u_lookup.*"]),
    ("segment delay", ["g_delay[*].u_delay.*"]),
    ("drive registers", ["phy_drv*"]),
    ("capture", ["u_capture.*", "cal_sample*", "cal_valid*"]),
    ("lane registers", ["u_regs.*"]),
    ("spares", ["spare_*"]),
]
# Output ports and the unit that their logic serves. None: the unit of the register that drives the port.
PORT_UNITS = [
    ("phy_drv*", "drive registers"),
    ("phy_trim*", "lane registers"),
    ("cfg_*", "lane registers"),
    ("ctx_*", "capture"),
    ("cal_*", "capture"),
    ("scan_out*", None),
]
REPAIR_BUFFERS = ["rebuffer*", "hold*", "input*", "output*", "split*", "wire*", "load_slew*"]
PHYSICAL_CELLS = ["FILLER*", "DECAP*", "TAPCELL*"]
CLOCK_PORT = "clk"
PERIOD_FIGURE = "period_clk_ns"
CLOCK_HZ = None
TOLERANCE = 0.02
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw"]


class InputError(Exception):
    pass


def pattern(words):
    return re.compile("|".join(re.escape(word).replace(r"\*", ".*") for word in words))


UNIT_NAMES = [(unit, pattern(words)) for unit, words in UNITS]
PORT_NAMES = [(pattern([word]), unit) for word, unit in PORT_UNITS]
REPAIR_NAMES = pattern(REPAIR_BUFFERS)
PHYSICAL_NAMES = pattern(PHYSICAL_CELLS)


def text_of(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as file:
        return file.read()


# READERS
def read_instances(path, header):
    rows = {}
    lines = text_of(path).splitlines()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: the header is not {' '.join(header)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            raise InputError(f"{path} line {number} does not parse: {line[:100]}")
    return rows


def read_activity(path):
    activity = {}
    line_form = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(text_of(path).splitlines(), 1):
        if line.startswith("foreach "):
            return activity
        match = line_form.fullmatch(line)
        try:
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
        except (TypeError, ValueError):
            raise InputError(f"{path} line {number} does not parse: {line[:100]}")
    raise InputError(f"{path} has no closing foreach loop, so it is cut short")


def read_lefs(folder):
    cells = {}
    files = glob.glob(os.path.join(folder, "*.lef"))
    if not files:
        raise InputError(f"no LEF files in {folder}")
    for path in files:
        macro = pin = None
        for line in text_of(path).splitlines():
            words = line.split() + [""]
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"class": "", "pins": {}}
            elif words[0] == "CLASS" and macro and not pin:
                cells[macro]["class"] = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif words[0] == "END" and words[1] == macro:
                macro = None
    return cells


# Instances as name -> (cell, {pin: net}), and port bits as name -> direction. Buses on a pin are written
# most significant bit first.
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", text_of(path))
    instances, ports, aliases = {}, {}, {}
    instance_form = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", re.S)
    pin_form = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)", re.S)
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "wire", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout"):
            bus = re.fullmatch(r"\[(\d+):(\d+)\]", words[1])
            for name in words[1 + bool(bus):]:
                name = name.strip(",")
                if bus:
                    low, high = sorted(map(int, bus.groups()))
                    ports.update({f"{name}[{bit}]": words[0] for bit in range(low, high + 1)})
                else:
                    ports[name] = words[0]
            continue
        if words[0] == "assign" and len(words) == 4 and words[2] == "=":
            aliases[words[1]] = words[3]
            continue
        match = instance_form.fullmatch(statement.strip())
        if not match:
            raise InputError(f"{path}: statement does not parse: {statement.strip()[:100]}")
        pins = {}
        for pin, net in pin_form.findall(match[3]):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                pins.update({f"{pin}[{index}]": bit for index, bit in enumerate(reversed(bits))})
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[match[2].lstrip("\\")] = (match[1], pins)
    return instances, ports, aliases


def unit_of(name):
    for unit, names in UNIT_NAMES:
        if names.fullmatch(name):
            return unit
    return None


def port_unit(port):
    for names, unit in PORT_NAMES:
        if names.fullmatch(port):
            return unit
    raise InputError(f"output port {port} has no line in PORT_UNITS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-pins", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        write(arguments, breakdown(arguments))
    except InputError as error:
        sys.exit(f"power breakdown: FAIL: {error}")


def breakdown(arguments):
    # SIGN-OFF FIGURES
    report_path = os.path.join(arguments.signoff, "report.json")
    try:
        figures = json.loads(text_of(report_path)).get("figures", {})
    except ValueError:
        raise InputError(f"{report_path} does not parse")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{report_path} has no figure {', '.join(missing)}")
    report = {name: float(figures[name]) for name in FIGURES}
    # The lane's clock follows the speed grade that sign-off ran at.
    if not isinstance(figures.get(PERIOD_FIGURE), (int, float)) or figures[PERIOD_FIGURE] <= 0:
        raise InputError(f"{report_path} has no figure {PERIOD_FIGURE}")
    global CLOCK_HZ
    CLOCK_HZ = 1e9 / float(figures[PERIOD_FIGURE])
    power = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"),
                           ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    clock_pins = read_instances(arguments.clock_pins, ["instance", "cell", "internal_w", "clock_pin_w"])

    # The stated macro power is added by sign-off on top of what the macros' Liberty gives.
    config_path, stated = arguments.config, {}
    while config_path:
        try:
            config = tomllib.loads(text_of(config_path))
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{config_path}: {error}")
        stated.update(config.get("power", {}).get("macro_mw", {}))
        config_path = config.get("include")

    # NETLIST AGAINST SIGN-OFF
    lefs = read_lefs(arguments.lefs)
    instances, ports, aliases = read_netlist(arguments.netlist)
    problems = []
    for name, (cell, pins) in instances.items():
        if cell not in lefs:
            problems.append(f"{name}: no LEF has {cell}")
        elif name not in power and not PHYSICAL_NAMES.fullmatch(cell):
            problems.append(f"{name} ({cell}) is in the netlist but not in instances.tsv")
        elif name in power and power[name][0] != cell:
            problems.append(f"{name} is a {cell} in the netlist and a {power[name][0]} in instances.tsv")
    for name, (cell, *watts) in power.items():
        if name not in instances and not (PHYSICAL_NAMES.fullmatch(cell) and watts[-1] == 0):
            problems.append(f"{name} ({cell}, {watts[-1]:.3g} W) is in instances.tsv but not in the netlist")
    for name, (cell, internal, clock_pin) in clock_pins.items():
        if name not in power:
            problems.append(f"{name} of the clock pin run is not in instances.tsv")
        elif abs(internal - power[name][1]) > 0.001 * power[name][1] + 1e-12:
            problems.append(f"{name}: the clock pin run gives {internal:.4g} W internal power, sign-off "
                            f"{power[name][1]:.4g} W")
    if problems:
        raise InputError(f"{len(problems)} mismatches between the netlist and sign-off:\n  "
                         + "\n  ".join(problems[:20]))

    # CLASSES
    # Flops are the cells with a CLK pin other than the clock gates, and each must be in the clock pin run.
    kind = {}
    for name, (cell, pins) in instances.items():
        if PHYSICAL_NAMES.fullmatch(cell):
            kind[name] = "physical"
        elif lefs[cell]["class"] == "BLOCK":
            kind[name] = "macro"
        elif cell.startswith("ICG"):
            kind[name] = "gate"
        elif "CLK" in lefs[cell]["pins"]:
            kind[name] = "register"
        else:
            kind[name] = "logic"
    flops = [name for name in instances if kind[name] == "register"]
    missing = [name for name in flops if name not in clock_pins] + [name for name in clock_pins if name not in flops]
    if missing:
        raise InputError("flops and the clock pin run differ: " + ", ".join(missing[:20]))
    unknown = sorted(name for name in instances if kind[name] in ("register", "macro") and not unit_of(name))
    if unknown:
        raise InputError(f"{len(unknown)} registers or SRAMs match no line of UNITS: " + ", ".join(unknown[:30]))

    # CONNECTIONS
    drivers, sinks = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = lefs[cell]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                sinks[net].append((name, pin))
            else:
                raise InputError(f"{name}.{pin}: {cell} has no direction for it in the LEFs")
    for port, direction in ports.items():
        net = aliases.get(port, port)
        if direction == "input":
            drivers[net] = (None, port)
        else:
            sinks[net].append((None, port))

    def outputs(name):
        return [net for pin, net in instances[name][1].items() if drivers.get(net) == (name, pin)]

    def inputs(name):
        return [(pin, net) for pin, net in instances[name][1].items() if drivers.get(net) != (name, pin)]

    def clock_pin(name):
        return "clk" if kind[name] == "macro" else "CLK"

    # CLOCK NETWORK
    # From the clock port through buffers, inverters and clock gates to the clock pins. Anything else that the
    # clock reaches stops the run.
    tree, gate_of = set(), {}
    stack = [(CLOCK_PORT, None)]
    while stack:
        net, gate = stack.pop()
        for name, pin in sinks[net]:
            if name is None:
                raise InputError(f"the clock reaches the output port {pin}")
            if kind[name] in ("register", "macro") and pin == clock_pin(name):
                gate_of[name] = gate
            elif kind[name] == "gate" and pin == "CLK":
                tree.add(name)
                stack += [(out, name) for out in outputs(name)]
            elif kind[name] == "logic" and len(inputs(name)) == 1 and len(outputs(name)) == 1:
                tree.add(name)
                stack.append((outputs(name)[0], gate))
            else:
                raise InputError(f"the clock reaches {name}.{pin} ({instances[name][0]})")
    unclocked = [name for name in instances if kind[name] in ("register", "macro") and name not in gate_of]
    gates_off = [name for name in instances if kind[name] == "gate" and name not in tree]
    if unclocked or gates_off:
        raise InputError("not on the clock network: " + ", ".join((unclocked + gates_off)[:20]))

    # FAN-OUT
    # A logic cell's power is shared equally among the units of the endpoints that it reaches through logic.
    # Clock gate enables count for the units of the registers behind the gate, and SRAM inputs for the unit
    # that holds the SRAM.
    gated_units = defaultdict(set)
    for name, gate in gate_of.items():
        if gate and kind[name] == "register":
            gated_units[gate].add(unit_of(name))

    def driving_register(port):
        net = aliases.get(port, port)
        while net in drivers and drivers[net][0] is not None:
            name = drivers[net][0]
            if kind[name] == "register":
                return unit_of(name)
            if kind[name] != "logic" or len(inputs(name)) != 1:
                break
            net = inputs(name)[0][1]
        raise InputError(f"output port {port} is not driven from a register through buffers")

    def endpoint_units(name, pin):
        if name is None:
            return {port_unit(pin) or driving_register(pin)}
        if kind[name] == "register":
            return {unit_of(name)}
        if kind[name] == "gate":
            return gated_units[name] or {"clock tree"}
        if kind[name] == "macro":
            return {unit_of(name)}
        return None

    @functools.cache
    def reached(name):
        units = set()
        for net in outputs(name):
            for sink, pin in sinks[net]:
                found = endpoint_units(sink, pin)
                if found is None and sink in tree:
                    raise InputError(f"logic cell {name} drives the clock network at {sink}.{pin}")
                units |= reached(sink) if found is None else found
        return frozenset(units)

    # GROUPS AND UNITS
    def watts(name):
        return power[name][1:4]

    # Groups hold internal, switching, leakage and stated power, and units one figure a column.
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(float))

    def add(group, unit, column, values):
        for index, value in enumerate(values):
            groups[group][index] += value
        units[unit][column] += sum(values)

    unreached = []
    for name in instances:
        if kind[name] == "macro":
            add("sram", f"SRAM {name}", "sram", watts(name))
            stated_w = stated.get(instances[name][0], 0.0) * 1e-3
            add("sram stated", f"SRAM {name}", "sram", (0.0, 0.0, 0.0, stated_w))
        elif kind[name] == "register":
            clock_pin_w = clock_pins[name][2]
            internal, switching, leakage = watts(name)
            add("clock pins", unit_of(name), "clock", (clock_pin_w, 0.0, 0.0))
            add("registers", unit_of(name), "registers", (internal - clock_pin_w, switching, leakage))
        elif name in tree:
            add("gates" if kind[name] == "gate" else "tree", "clock tree", "clock", watts(name))
        elif kind[name] == "logic":
            try:
                shares = {"spares"} if unit_of(name) == "spares" else reached(name)
            except RecursionError:
                raise InputError(f"a combinational loop runs through {name}")
            if not shares:
                unreached.append(name)
                shares = {"no endpoint"}
            for unit in shares:
                add("repair" if REPAIR_NAMES.fullmatch(name) else "logic", unit, "logic",
                    [value / len(shares) for value in watts(name)])

    # REGISTER COUNTS
    counts = defaultdict(lambda: [0, 0.0, 0, set()])
    for name in instances:
        if kind[name] != "register":
            continue
        unit = unit_of(name)
        rates = [activity[f"{name}.{pin}"][0] for pin in ("QN", "Q") if f"{name}.{pin}" in activity]
        if not rates:
            raise InputError(f"activity.tcl gives no QN or Q activity for {name}")
        counts[unit][0] += 1
        counts[unit][1] += min(1.0, max(rates) / CLOCK_HZ)
        if gate_of[name]:
            counts[unit][2] += 1
            counts[unit][3].add(gate_of[name])

    # SANITY CHECK OF THE CLOCK PIN SPLIT
    # In an ungated flop whose other pins never toggle, sign-off's own internal power is the clock pin's alone.
    idle = [name for name in flops if not gate_of[name] and unit_of(name) != "spares"
            and all(activity.get(f"{name}.{pin}", (0.0,))[0] == 0 for pin in ("QN", "Q", "D", "SI", "SE"))]
    sanity = None
    if idle:
        deviations = [abs(clock_pins[name][2] / power[name][1] - 1) for name in idle]
        sanity = (idle[0], len(idle), clock_pins[idle[0]][2], power[idle[0]][1], max(deviations))
        if max(deviations) > 0.01:
            raise InputError(f"at rest, flops' clock pin power differs from sign-off's by up to {max(deviations):.2%}")

    return dict(report=report, groups=groups, units=units, counts=counts, unreached=unreached, sanity=sanity,
                stated=stated)


def rst_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    return "\n".join([rule, lines[0], rule, *lines[1:], rule])


def write(arguments, result):
    report, groups, units, counts = result["report"], result["groups"], result["units"], result["counts"]

    def mw(keys, index=None):
        return sum(sum(groups[key]) if index is None else groups[key][index] for key in keys) * 1e3

    # GROUP TABLE
    layout = [("Clock network", ["tree", "gates", "clock pins"]), ("  tree buffers and inverters", ["tree"]),
              ("  clock gates", ["gates"]), ("  flop clock pins", ["clock pins"]),
              ("Registers, less clock pins", ["registers"]), ("Combinational logic", ["logic", "repair"]),
              ("  repair and hold buffers", ["repair"]), ("SRAMs", ["sram", "sram stated"]),
              ("  Liberty power", ["sram"]), ("  stated in the configuration", ["sram stated"])]
    everything = list(groups)
    total = mw(everything)
    group_rows = [[label, mw(keys, 0), mw(keys, 1), mw(keys, 2), mw(keys)] for label, keys in layout]
    group_rows.append(["Total", mw(everything, 0), mw(everything, 1), mw(everything, 2), total])

    # UNIT TABLE
    order = [unit for unit, words in UNITS if unit != "spares"] + ["clock tree", "spares"]
    order += sorted(unit for unit in units if unit.startswith("SRAM ")) + ["no endpoint"]
    unit_rows = []
    for unit in [unit for unit in order if unit in units]:
        values = [units[unit][column] * 1e3 for column in ("registers", "logic", "clock", "sram")]
        flops, loads, gated, gates = counts.get(unit, [0, 0.0, 0, set()])
        unit_rows.append([unit, *values, sum(values), flops, loads, gated, len(gates)])
    all_gates = set().union(*(row[3] for row in counts.values()))
    unit_rows.append(["Total", *(sum(row[index] for row in unit_rows) for index in range(1, 9)), len(all_gates)])

    # AGAINST SIGN-OFF'S OWN SPLIT
    # Only the total and the SRAMs must agree. The rest shows how the groups map onto sign-off's classes.
    checks = [("power_mw", total, True), ("macro_power_mw", mw(["sram", "sram stated"]), True),
              ("clock_power_mw", mw(["tree", "gates"]), False),
              ("sequential_power_mw", mw(["registers", "clock pins"]), False),
              ("combinational_power_mw", mw(["logic", "repair"]), False),
              ("internal_power_mw", mw(everything, 0), False), ("switching_power_mw", mw(everything, 1), False),
              ("leakage_power_mw", mw(everything, 2), False)]
    check_rows = [[name, report[name], ours, (ours - report[name]) / report[name]] for name, ours, must in checks]

    # CSV
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "breakdown.csv"), "w", newline="") as file:
        table = csv.writer(file)
        table.writerow(["table", "name", "internal_mw", "switching_mw", "leakage_mw", "registers_mw", "logic_mw",
                        "clock_mw", "sram_mw", "total_mw", "flops", "loads_per_cycle", "gated_flops", "clock_gates",
                        "report_json_mw"])
        for label, *values in group_rows:
            table.writerow(["group", label.strip(), *(f"{value:.4f}" for value in values[:3]), "", "", "", "",
                            f"{values[3]:.4f}"])
        for label, *values in unit_rows:
            table.writerow(["unit", label, "", "", "", *(f"{value:.4f}" for value in values[:5]), values[5],
                            f"{values[6]:.2f}", values[7], values[8]])
        for name, signed_off, ours, difference in check_rows:
            table.writerow(["check", name, *[""] * 7, f"{ours:.4f}", *[""] * 4, f"{signed_off:.4f}"])

    # RST
    def paragraph(text):
        return textwrap.fill(" ".join(text.split()), 110)

    sanity = "No ungated flop has all its other pins at rest, so the split has no direct check here."
    if result["sanity"]:
        name, number, run, signed_off, worst = result["sanity"]
        sanity = (f"As a check, for the ungated flop ``{name}``, whose pins other than the clock never toggle, "
                  f"this run gives {run * 1e6:.4f} uW and sign-off's own internal power {signed_off * 1e6:.4f} uW "
                  f"({run / signed_off - 1:+.3%}). Over all {number} such flops the two differ by at most {worst:.3%}.")
    stated = " and ".join(f"{value:g} mW for {cell}" for cell, value in sorted(result["stated"].items())) or "none"
    text = [
        "Lane power breakdown\n--------------------",
        paragraph(f"""The figures are sign-off's own power of each instance of ``dpd_lane`` at TT, with the
            workload's activity and extracted parasitics. Leakage is counted inside each group. The groups add up
            to {total:.3f} mW, against {report["power_mw"]:.3f} mW in sign-off's report."""),
        rst_table(["Group", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"],
                  [[label, *(f"{value:.3f}" for value in values)] for label, *values in group_rows]),
        paragraph(f"""The clock network holds every buffer and inverter from port ``clk`` to the clock pins, the
            clock gates, and the clock pin power of every flop. A flop's clock pin power comes from a second power
            run on sign-off's database, parasitics and activity, in which every flop pin but the clock keeps its
            duty and has no transitions. The rest of a flop's power counts as registers. {sanity} The SRAM figures
            are the macros' Liberty power plus what sign-off's configuration states for each macro ({stated}), so
            they are estimates."""),
        rst_table(["Unit", "Registers (mW)", "Logic (mW)", "Clock (mW)", "SRAM (mW)", "Total (mW)", "Flops",
                   "Loads per cycle", "Gated flops", "Clock gates"],
                  [[label, *(f"{value:.3f}" for value in values[:5]), values[5], f"{values[6]:.1f}", *values[7:]]
                   for label, *values in unit_rows]),
        paragraph(f"""A unit's register and clock figures are its own flops'. Each logic cell is charged in equal
            shares to the units that its fan-out reaches through logic. Register data, scan and scan enable inputs
            count for the register's unit, clock gate enables for the units of the flops behind the gate, and SRAM
            inputs for the unit that holds the SRAM. Output ports count as follows: ``phy_drv`` for the drive
            registers, ``phy_trim`` and ``cfg_*`` for the lane registers, ``ctx_*`` and ``cal_*`` for capture, and
            ``scan_out`` for the unit of the flop that drives it. Spare cells count for the spares. Loads per cycle
            is the sum over a unit's flops of their output transitions per cycle at {CLOCK_HZ / 1e9:g} GHz, each
            capped at one. A flop is gated when its clock pin is reached from a clock gate's output."""),
        paragraph("""The groups map onto sign-off's own classes as below. Its clock class holds the tree and
            the clock gates, and its sequential class the whole flops, clock pins included."""),
        rst_table(["Figure", "Sign-off (mW)", "Breakdown (mW)", "Difference"],
                  [[name, f"{signed_off:.3f}", f"{ours:.3f}", f"{difference:+.2%}"]
                   for name, signed_off, ours, difference in check_rows]),
    ]
    if result["unreached"]:
        text.append(paragraph(f"""{len(result["unreached"])} logic cells reach no endpoint, and stand as such in
            the unit table."""))
    rst = "\n\n".join(text) + "\n"
    with open(os.path.join(arguments.out, "breakdown.rst"), "w") as file:
        file.write(rst)
    with open(os.path.join(arguments.out, "breakdown.csv")) as file:
        print(file.read())
    print(rst)

    for (name, ours, must), (name, signed_off, ours, difference) in zip(checks, check_rows):
        if must and abs(difference) > TOLERANCE:
            sys.exit(f"power breakdown: FAIL: the groups give {name} {ours:.3f} mW and report.json "
                     f"{signed_off:.3f} mW, {difference:+.2%} apart, more than {TOLERANCE:.0%}")
    print(f"power breakdown: PASS, {total:.3f} mW against report.json's {report['power_mw']:.3f} mW "
          f"({check_rows[0][3]:+.2%})")


if __name__ == "__main__":
    main()
