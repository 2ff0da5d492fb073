import argparse
import os
import re
import sys

import numpy

KIT_LEFS = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SPARE_NAME = re.compile(r"spare_([0-9]{3})_([a-z0-9_]+)_([0-9]+)$")
CHUNK = 1 << 16


class InputError(Exception):
    pass


def lines_of(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as file:
        yield from enumerate(file, 1)


# PLAN
# Every line is checked, whatever its level.
def read_plan(path, level):
    kinds = {}
    spread = dense = None
    for number, line in lines_of(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "kind" and len(words) == 7:
                entry = {"master": words[3], "count": int(words[4]),
                         "modules": [] if words[6] == "-" else words[6].split(",")}
            elif words[0] == "spread" and len(words) == 4:
                entry = {"distance": float(words[3]), "pitch": float(words[2])}
            elif words[0] == "dense" and len(words) >= 5:
                entry = {"distance": float(words[3]), "pitch": float(words[2]), "modules": words[4:]}
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
        if words[1] != level:
            continue
        if words[0] == "kind":
            kinds[words[2]] = entry
        elif words[0] == "spread":
            spread = entry
        else:
            dense = entry
    if not kinds or spread is None or dense is None:
        raise InputError(f"{path} has no kinds, spread and dense lines for {level}")
    return kinds, spread, dense


# CELL SIZES AND CLOCK PINS
def read_lefs(paths):
    sizes = {}
    clock_pins = {}
    for path in paths:
        macro = pin = None
        for number, line in lines_of(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                clock_pins[macro] = set()
            elif macro and words[:1] == ["SIZE"]:
                if len(words) < 4 or not all(re.fullmatch(r"[0-9.]+", word) for word in (words[1], words[3])):
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:2] == ["USE", "CLOCK"]:
                clock_pins[macro].add(pin)
            elif words[:1] == ["END"] and words[1:] == [pin]:
                pin = None
            elif words[:1] == ["END"] and words[1:] == [macro]:
                macro = None
    return sizes, clock_pins


# ROUTED DEF
# Only the rows, the places of the components and the nets that reach a spare are kept. Module boxes
# take the lower left corners of their cells, as the placement script does.
def read_def(path, prefixes):
    units = None
    rows = []
    components = {}
    places = {prefix: ([], []) for prefix in prefixes}
    nets = []
    section = None
    pins = None
    for number, line in lines_of(path):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "END" and words[1:] == [section]:
                section = None
            elif section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "ROW":
                    if len(words) < 13 or words[6] != "DO" or words[8:11] != ["BY", "1", "STEP"]:
                        raise ValueError
                    rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
            elif section == "COMPONENTS":
                status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
                if words[0] != "-" or words[-1] != ";" or len(status) != 1:
                    raise ValueError
                at = status[0]
                if words[at + 1] != "(" or words[at + 4] != ")" or words[at + 5] not in ORIENTS:
                    raise ValueError
                name, master = words[1], words[2]
                x, y = int(words[at + 2]), int(words[at + 3])
                if name.startswith("spare_"):
                    components[name] = (master, x, y, words[at + 5])
                for prefix in prefixes:
                    if name.startswith(prefix):
                        places[prefix][0].append(x)
                        places[prefix][1].append(y)
            elif section == "NETS":
                # The pins of a net come before its first '+' or its ';', and the wires after.
                if words[0] == "-":
                    pins = []
                    words = words[2:]
                elif pins is None:
                    continue
                while words and words[0] == "(":
                    if len(words) < 4 or words[3] != ")":
                        raise ValueError
                    pins.append((words[1], words[2]))
                    words = words[4:]
                if words:
                    if words[0] not in ("+", ";"):
                        raise ValueError
                    if any(instance.startswith("spare_") for instance, _ in pins):
                        nets.append(pins)
                    pins = None
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
    if units is None or not rows:
        raise InputError(f"{path} has no UNITS or no ROW lines")
    return units, rows, components, places, nets


def module_box(prefix, places):
    xs, ys = (sorted(values) for values in places[prefix])
    if len(xs) < 20:
        raise InputError(f"only {len(xs)} cells match {prefix}")
    low = len(xs) * 5 // 100
    high = len(xs) * 95 // 100
    return xs[low], ys[low], xs[high], ys[high]


def nearest(points, centres):
    if len(centres) == 0:
        return numpy.full(len(points), numpy.inf), numpy.full(len(points), -1)
    distances = numpy.empty(len(points))
    indices = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), CHUNK):
        chunk = points[start:start + CHUNK]
        manhattan = numpy.abs(chunk[:, None, :] - centres[None, :, :]).sum(axis=2)
        indices[start:start + CHUNK] = manhattan.argmin(axis=1)
        distances[start:start + CHUNK] = manhattan.min(axis=1)
    return distances, indices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="dpd_lane or dpd_top")
    parser.add_argument("definition", help="routed DEF of the level")
    parser.add_argument("--plan", default="flow/spares.txt")
    parser.add_argument("--lef", nargs="+",
                        default=[os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7",
                                              "lef", name) for name in KIT_LEFS])
    arguments = parser.parse_args()
    level = arguments.level

    kinds, spread, dense = read_plan(arguments.plan, level)
    sizes, clock_pins = read_lefs(arguments.lef)
    checked_modules = list(dense["modules"])
    for kind in kinds.values():
        checked_modules += [module for module in kind["modules"] if module not in checked_modules]
    units, rows, components, places, nets = read_def(arguments.definition, checked_modules)

    # SPARES
    spares = {}
    for name, (master, x, y, orient) in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            raise InputError(f"{name} does not parse as spare_<group>_<kind>_<index>")
        group, kind = match.group(1), match.group(2)
        if kind not in kinds:
            raise InputError(f"{name} is of kind {kind}, which {level} does not have")
        if master != kinds[kind]["master"]:
            raise InputError(f"{name} is a {master}, but kind {kind} is {kinds[kind]['master']}")
        if master not in sizes:
            raise InputError(f"no size for {master} in the LEF files")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        spares[name] = {"group": group, "kind": kind, "master": master,
                        "centre": (x / units + width / 2, y / units + height / 2)}
    if not spares:
        raise InputError(f"no spare cells in {arguments.definition}")

    # FREEDOM
    # A spare is used once a net joins any of its pins, a flop's clock pin aside, to a port or to a cell
    # that is not a spare of its own group.
    used = set()
    for pins in nets:
        for instance, pin in pins:
            spare = spares.get(instance)
            if spare is None or pin in clock_pins[spare["master"]]:
                continue
            group = f"spare_{spare['group']}_"
            if any(other == "PIN" or not other.startswith(group) for other, _ in pins):
                used.add(instance)

    # SAMPLE POINTS
    # Every row is sampled along its centre line about every micron.
    row_height = min(sizes[kind["master"]][1] for kind in kinds.values())
    xs, ys = [], []
    for x, y, length in rows:
        count = max(1, round(length / units))
        xs.append(x / units + (numpy.arange(count) + 0.5) * length / units / count)
        ys.append(numpy.full(count, y / units + row_height / 2))
    points = numpy.column_stack((numpy.concatenate(xs), numpy.concatenate(ys)))
    print(f"{level}: {len(spares)} spares, {len(spares) - len(used)} free, {len(points)} points on {len(rows)} rows "
          f"of {arguments.definition}")

    # DISTANCES
    boxes = {}
    for prefix in checked_modules:
        x0, y0, x1, y1 = (value / units for value in module_box(prefix, places))
        boxes[prefix] = (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
    failed = 0
    checks = 0
    for kind, entry in kinds.items():
        free = sorted(name for name, spare in spares.items() if spare["kind"] == kind and name not in used)
        centres = numpy.array([spares[name]["centre"] for name in free]).reshape(-1, 2)
        distances, indices = nearest(points, centres)
        areas = [("spread", None, spread["distance"])] if not entry["modules"] else []
        areas += [(f"dense {prefix}", boxes[prefix], dense["distance"]) for prefix in checked_modules
                  if (not entry["modules"] and prefix in dense["modules"]) or prefix in entry["modules"]]
        for area, inside, limit in areas:
            selected = numpy.flatnonzero(inside) if inside is not None else numpy.arange(len(points))
            checks += 1
            if len(selected) == 0:
                print(f"FAIL {area} {kind}: no row points in the box")
                failed += 1
                continue
            worst = selected[distances[selected].argmax()]
            verdict = "PASS" if distances[worst] <= limit else "FAIL"
            failed += verdict == "FAIL"
            if indices[worst] < 0:
                print(f"{verdict} {area} {kind}: no free spare of the kind, limit {limit:g} um")
                continue
            x, y = points[worst]
            print(f"{verdict} {area} {kind}: worst {distances[worst]:.2f} um at ({x:.2f}, {y:.2f}) from "
                  f"{free[indices[worst]]}, limit {limit:g} um, {len(free)} free")
    print(f"{level}: {failed} of {checks} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"ERROR {error}")
        sys.exit(2)
