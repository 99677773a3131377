#!/usr/bin/env python3
# DRC windows of several sign-off draws

"""Count the die windows that several DRC draws of one level took, alone and
together. Each draw is a sign-off output folder (OUT), whose drc/ holds one
GDS clip for each window the deck ran on and whose report.json gives the
die's window count. A window is known by the extent of each of its layers."""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the window count of one draw from its report
def read_note(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as report:
        drc = json.load(report).get("checks", {}).get("drc")
    if not drc or drc.get("status") != "pass":
        fail(f"{path} has no passing drc check")
    for note in drc.get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            return int(match.group(1)), int(match.group(2))
    fail(f"{path} gives no window count")


# Name one window by the extent of each layer of its clip
def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box = region.bbox()
            info = layout.get_info(index)
            extents.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not extents:
        fail(f"{path} holds no shapes")
    return tuple(sorted(extents))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("draws", nargs="+", help="sign-off output folders of the draws")
    arguments = parser.parse_args()

    union = set()
    die_windows = None
    for folder in arguments.draws:
        ran, total = read_note(folder)
        if die_windows is not None and total != die_windows:
            fail(f"{folder} counts {total} windows on the die, an earlier draw {die_windows}")
        die_windows = total
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        keys = {window_key(path) for path in files}
        if len(files) != ran or len(keys) != ran:
            fail(f"{folder}: the report gives {ran} windows, the folder {len(files)} clips of {len(keys)} windows")
        union |= keys
        print(f"{arguments.level} {folder}: {ran} of {total} windows")
    print(f"{arguments.level}: {len(arguments.draws)} draws took {len(union)} of {die_windows} windows")
    print("PASS")


if __name__ == "__main__":
    main()
