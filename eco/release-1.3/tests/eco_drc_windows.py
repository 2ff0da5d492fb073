#!/usr/bin/env python3
# Usage: tests/eco_drc_windows.py DEF NETS RUN_DIR [RUN_DIR ...]
import collections
import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from def_wiring import net_entries, wiring  # noqa: E402

# The die is cut into 44 x 27 windows of about 10 um. A cut holds the shapes that touch its window and
# a margin of about 0.6 um round it, so its window is the one whose box, grown by the margin, holds
# the centre of every small via of the cut. Supply vias are left out, since a cut keeps the whole of a
# long one, and V0, whose cells stand whole in a cut.
WINDOW_COLUMNS = 44
WINDOW_ROWS = 27
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0)]
MARGIN_UM = 0.7
SMALL_VIA_UM = 0.2


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_def(path, names):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die or not re.search(r"^NETS \d+ ;", text, re.M):
        fail(f"{path}: no UNITS, DIEAREA or NETS section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    boxes = {}
    for name, entry in net_entries(text):
        if name not in names:
            continue
        found = []
        for layer, points in wiring(entry):
            if not points:
                fail(f"{path}: a wiring statement of {name} has no point")
            xs = [point[0] / scale for point in points]
            ys = [point[1] / scale for point in points]
            found.append((min(xs), min(ys), max(xs), max(ys)))
        boxes[name] = found
    return die, boxes


def window_of(x, y, die):
    width = (die[2] - die[0]) / WINDOW_COLUMNS
    height = (die[3] - die[1]) / WINDOW_ROWS
    column = min(WINDOW_COLUMNS - 1, max(0, int((x - die[0]) // width)))
    row = min(WINDOW_ROWS - 1, max(0, int((y - die[1]) // height)))
    return column, row


def windows_of_box(box, die):
    first = window_of(box[0], box[1], die)
    last = window_of(box[2], box[3], die)
    return {(column, row) for column in range(first[0], last[0] + 1) for row in range(first[1], last[1] + 1)}


def checked_windows(run, die):
    cuts = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not cuts:
        fail(f"{run}: no DRC window cuts")
    windows = set()
    width = (die[2] - die[0]) / WINDOW_COLUMNS
    height = (die[3] - die[1]) / WINDOW_ROWS
    for cut in cuts:
        layout = db.Layout()
        layout.read(cut)
        box = None
        for layer, datatype in VIA_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = layout.top_cell().begin_shapes_rec(index)
            while not shapes.at_end():
                cut_box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                if cut_box.width() <= SMALL_VIA_UM and cut_box.height() <= SMALL_VIA_UM:
                    centre = db.DBox(cut_box.center(), cut_box.center())
                    box = centre if box is None else box + centre
                shapes.next()
        if box is None:
            continue
        first = window_of(box.left + MARGIN_UM, box.bottom + MARGIN_UM, die)
        last = window_of(box.right - MARGIN_UM, box.top - MARGIN_UM, die)
        holding = []
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                left = die[0] + column * width - MARGIN_UM
                bottom = die[1] + row * height - MARGIN_UM
                if (box.left >= left and box.bottom >= bottom and box.right <= left + width + 2 * MARGIN_UM
                        and box.top <= bottom + height + 2 * MARGIN_UM):
                    holding.append((column, row))
        if len(holding) != 1:
            fail(f"{cut}: its vias ({box}) lie in {len(holding)} windows with their margin, not one")
        windows.add(holding[0])
    return windows, len(cuts)


def main():
    if len(sys.argv) < 4:
        fail("usage: eco_drc_windows.py DEF NETS RUN_DIR [RUN_DIR ...]")
    def_path, nets_path, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(nets_path) as file:
        names = set(file.read().split())
    if not names:
        fail(f"{nets_path} names no net")
    die, boxes = read_def(def_path, names)
    missing = sorted(names - set(boxes))
    if missing:
        fail(f"{def_path} lacks {len(missing)} nets of {nets_path}, first {missing[0]}")
    unrouted = sorted(name for name, found in boxes.items() if not found)
    if unrouted:
        fail(f"{def_path}: {len(unrouted)} nets have no wiring, first {unrouted[0]}")
    needed = set()
    for found in boxes.values():
        for box in found:
            needed |= windows_of_box(box, die)

    covered = collections.defaultdict(list)
    for run in runs:
        windows, cuts = checked_windows(run, die)
        print(f"run {run}: {cuts} cuts, {len(windows & needed)} of the {len(needed)} windows crossed")
        for window in windows & needed:
            covered[window].append(os.path.basename(run.rstrip("/")))
    uncovered = sorted(window for window in needed if not covered.get(window))
    for window in sorted(needed):
        column, row = window
        print(f"window column {column} row {row}: {', '.join(covered.get(window, [])) or 'none'}")
    if uncovered:
        fail(f"{len(uncovered)} of {len(needed)} windows that the rerouted nets cross were not checked")
    print(f"PASS every one of the {len(needed)} windows that the {len(names)} rerouted nets cross was checked")


main()
