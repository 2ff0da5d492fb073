import re

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# Entries of a DEF's NETS section: the plain name of each net and the text of its entry.
def net_entries(text):
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if nets is None:
        raise ValueError("no NETS section")
    for entry in re.split(r"\n\s*- ", "\n" + nets.group(1))[1:]:
        yield entry.split(None, 1)[0].replace("\\", ""), entry


# Wiring statements of one entry: the layer and the points, in DEF units, with each '*' taken from the
# point before.
def wiring(entry):
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        points = []
        last = None
        for x, y in POINT.findall(statement):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        yield statement.split()[0], points
