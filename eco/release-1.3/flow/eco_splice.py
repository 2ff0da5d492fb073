import argparse
import os
import re
import sys

ENTRY_START = re.compile(rb"^\s*- (\S+)")
WIRING_START = re.compile(rb"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
WIRING_NEXT = re.compile(rb"^\s*NEW\b")
WIRING_ANYWHERE = re.compile(rb"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
VIA_NAME = re.compile(rb"\)\s+([^\s()*;+]+)")
NOT_VIAS = {b"RECT", b"MASK", b"VIRTUAL"}


class SpliceError(Exception):
    pass


def read_lines(path):
    with open(path, "rb") as file:
        return file.read().splitlines(keepends=True)


def plain_name(name):
    return name.replace(b"\\", b"")


def section(lines, keyword, path):
    header = re.compile(rb"^" + keyword + rb" (\d+) ;\s*$")
    footer = re.compile(rb"^END " + keyword + rb"\s*$")
    starts = [index for index, line in enumerate(lines) if header.match(line)]
    ends = [index for index, line in enumerate(lines) if footer.match(line)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise SpliceError(f"{path}: no single {keyword.decode()} section")
    count = int(header.match(lines[starts[0]]).group(1))
    return starts[0], ends[0], count


# Entries of a section by plain name: the range of their lines.
def entries(lines, start, end, path):
    found = {}
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        match = ENTRY_START.match(line)
        if current is None:
            if match is None:
                if line.strip():
                    raise SpliceError(f"{path}:{index + 1}: line outside an entry")
                continue
            name = plain_name(match.group(1))
            if name in found:
                raise SpliceError(f"{path}:{index + 1}: {name.decode()} is given twice")
            current = (name, index)
        elif match is not None:
            raise SpliceError(f"{path}:{index + 1}: entry starts before the last one ended")
        if line.rstrip().endswith(b";"):
            found[current[0]] = (current[1], index + 1)
            current = None
    if current is not None:
        raise SpliceError(f"{path}: entry {current[0].decode()} does not end")
    return found


# Lines of a net entry ahead of its wiring, and its wiring lines. The final semicolon is left out of both.
def split_net(lines, path):
    body = list(lines)
    body[-1] = re.sub(rb"\s*;(\s*)$", rb"\1", body[-1])
    header = []
    wiring = []
    for line in body:
        if wiring and WIRING_NEXT.match(line) or WIRING_START.match(line):
            wiring.append(line)
        elif wiring:
            raise SpliceError(f"{path}: net entry has attributes after its wiring: {line.strip().decode()}")
        elif WIRING_ANYWHERE.search(line):
            raise SpliceError(f"{path}: wiring does not start on a line of its own: {line.strip().decode()}")
        else:
            header.append(line)
    return header, wiring


def vias_used(wiring):
    names = set()
    for line in wiring:
        names.update(name for name in VIA_NAME.findall(line) if name not in NOT_VIAS)
    return names


def via_definitions(lines, path):
    if not any(line.startswith(b"VIAS ") for line in lines):
        return {}
    start, end, _ = section(lines, rb"VIAS", path)
    return {name: b"".join(lines[first:last]) for name, (first, last) in entries(lines, start, end, path).items()}


def splice(patched_path, scratch_path, list_path, output_path):
    patched = read_lines(patched_path)
    scratch = read_lines(scratch_path)
    with open(list_path, "rb") as file:
        names = sorted({plain_name(name) for name in file.read().split()})
    if not names:
        raise SpliceError(f"{list_path}: no net listed")

    # same design and placement
    for keyword in (rb"DESIGN ", rb"UNITS ", rb"DIEAREA "):
        patched_lines = [line for line in patched if line.startswith(keyword)]
        scratch_lines = [line for line in scratch if line.startswith(keyword)]
        if len(patched_lines) != 1 or patched_lines != scratch_lines:
            raise SpliceError(f"{scratch_path}: {keyword.decode().strip()} differs from {patched_path}")
    patched_start, patched_end, _ = section(patched, rb"COMPONENTS", patched_path)
    scratch_start, scratch_end, _ = section(scratch, rb"COMPONENTS", scratch_path)
    if patched[patched_start:patched_end + 1] != scratch[scratch_start:scratch_end + 1]:
        raise SpliceError(f"{scratch_path}: COMPONENTS differ from {patched_path}")

    # nets of both files
    start, end, count = section(patched, rb"NETS", patched_path)
    patched_nets = entries(patched, start, end, patched_path)
    if len(patched_nets) != count:
        raise SpliceError(f"{patched_path}: NETS gives {count} nets and holds {len(patched_nets)}")
    scratch_start, scratch_end, _ = section(scratch, rb"NETS", scratch_path)
    scratch_nets = entries(scratch, scratch_start, scratch_end, scratch_path)
    patched_vias = via_definitions(patched, patched_path)
    scratch_vias = via_definitions(scratch, scratch_path)

    # Wiring in the scratch DEF on a net not listed would be lost here.
    for name, (first, last) in scratch_nets.items():
        if name not in names and split_net(scratch[first:last], scratch_path)[1]:
            raise SpliceError(f"{scratch_path}: net {name.decode()} is routed but not listed")

    # routed entries
    replacements = {}
    for name in names:
        for path, nets in ((patched_path, patched_nets), (scratch_path, scratch_nets)):
            if name not in nets:
                raise SpliceError(f"{path}: net {name.decode()} is missing")
        first, last = patched_nets[name]
        header, wiring = split_net(patched[first:last], patched_path)
        if wiring:
            raise SpliceError(f"{patched_path}: net {name.decode()} already has wiring")
        first, last = scratch_nets[name]
        routed = scratch[first:last]
        routed_header, routed_wiring = split_net(routed, scratch_path)
        if not routed_wiring:
            raise SpliceError(f"{scratch_path}: net {name.decode()} has no wiring")
        if not WIRING_START.match(routed_wiring[0]) or WIRING_START.match(routed_wiring[0]).group(1) != b"ROUTED":
            raise SpliceError(f"{scratch_path}: net {name.decode()} has wiring other than ROUTED")
        if routed_header != header:
            raise SpliceError(f"{scratch_path}: net {name.decode()} differs from {patched_path} outside its wiring")

        # A via that the scratch DEF defines must mean the same in the patched one; others come from the LEF.
        for via in vias_used(routed_wiring):
            if via in scratch_vias and scratch_vias[via] != patched_vias.get(via):
                raise SpliceError(f"{scratch_path}: via {via.decode()} of net {name.decode()} is not defined "
                                  f"alike in {patched_path}")
        replacements[patched_nets[name][0]] = (patched_nets[name][1], routed)

    # final DEF
    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, routed = replacements[index]
            output.extend(routed)
            index = last
        else:
            output.append(patched[index])
            index += 1
    temporary = output_path + ".partial"
    with open(temporary, "wb") as file:
        file.writelines(output)
    os.replace(temporary, output_path)
    return len(replacements)


def main():
    parser = argparse.ArgumentParser(description="Splice the routed nets of a scratch DEF into the patched DEF.")
    parser.add_argument("patched", help="patched DEF, with the listed nets unrouted")
    parser.add_argument("scratch", help="DEF in which the listed nets were routed")
    parser.add_argument("nets", help="file of the listed net names, one a line")
    parser.add_argument("output", help="final DEF")
    arguments = parser.parse_args()
    try:
        count = splice(arguments.patched, arguments.scratch, arguments.nets, arguments.output)
    except (SpliceError, OSError) as error:
        sys.exit(f"eco_splice: {error}")
    print(f"spliced {count} nets into {arguments.output}")


if __name__ == "__main__":
    main()
