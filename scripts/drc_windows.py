#!/usr/bin/env python3
"""Which grid windows of the die sign-off's windowed DRC ran on, and whether they hold a patch.

Sign-off runs ASAP7's deck on a drawn subset of the die's windows and leaves each window's clip in
<out>/drc/window<N>.gds. This script reads those clips from one or more sign-off output folders (one
for each seed), places each clip in the grid of windows by the median centre of its shapes, and prints the grid cells drawn by each folder and by all together.

With --def and --changed-nets it also reads the patched layout: every placed cell whose name starts
with --prefix (fillers aside) and every routed segment of the changed nets, sampled every 0.1 um. It
prints how many of them lie in a drawn window, and exits with 1 if any lies outside every window, so
that the patch is known to have been checked by the deck everywhere. A folder without window clips,
an unreadable clip or DEF, or an empty patch is an error (exit 2).

With --def alone it prints which folders drew each window, and exits with 1 while any window is drawn
by none.

Usage: $PYTHON_EXE scripts/drc_windows.py --cols 10 --rows 12 [--def DEF --changed-nets FILE
       --prefix eco_result_] OUT_DIR [OUT_DIR ...]
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def fail(text):
    print(f"drc_windows: error: {text}", file=sys.stderr)
    sys.exit(2)


def read_def(path, prefix, net_names):
    """Return the die box, the patch cells' origins and the changed nets' sampled route points, in um."""
    units = None
    die = None
    cells = []
    points = []
    section = None
    net = None
    statement = ""
    found_nets = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    die = [n / units for n in numbers[:4]]
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1].upper() == section.upper():
                section = None
                continue
            statement += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match and match.group(1).startswith(prefix) and "FILLER" not in match.group(2):
                    cells.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units))
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    continue
                net = match.group(1).replace("\\", "")
                if net not in net_names:
                    continue
                found_nets.add(net)
                # Each ROUTED or NEW part is a chain of points, where * repeats the previous coordinate
                for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                    chain = []
                    for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                        x = chain[-1][0] if x_text == "*" else int(x_text) / units
                        y = chain[-1][1] if y_text == "*" else int(y_text) / units
                        chain.append((x, y))
                    if len(chain) == 1:
                        points.append(chain[0])
                    for (x0, y0), (x1, y1) in zip(chain, chain[1:]):
                        steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / 0.1))
                        points.extend((x0 + (x1 - x0) * k / steps, y0 + (y1 - y0) * k / steps)
                                      for k in range(steps + 1))
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    missing = net_names - found_nets
    if missing:
        fail(f"{path}: {len(missing)} changed nets not in the DEF, such as {sorted(missing)[0]}")
    return die, cells, points


def drawn_windows(folder, die, cols, rows):
    """Return the grid cells (column, row) of the window clips in a sign-off output folder."""
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not clips:
        fail(f"{folder}: no drc/window*.gds")
    width = (die[2] - die[0]) / cols
    height = (die[3] - die[1]) / rows
    windows = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        # A clip keeps whole shapes that cross its window, so take the median centre of all its shapes
        xs, ys = [], []
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec(layer)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                xs.append(box.center().x)
                ys.append(box.center().y)
                shapes.next()
        if not xs:
            fail(f"{clip}: no shapes")
        xs.sort()
        ys.sort()
        centre = db.DPoint(xs[len(xs) // 2], ys[len(ys) // 2])
        column = int((centre.x - die[0]) // width)
        row = int((centre.y - die[1]) // height)
        if not (0 <= column < cols and 0 <= row < rows):
            fail(f"{clip}: centre {centre} outside the die")
        windows.add((column, row))
    return windows


def unit_of(name):
    """Return the unit that a placed cell belongs to: its first hierarchy level, its spare group, or none (flat names)."""
    name = name.replace("\\", "")
    spare = re.match(r"(spare_g\d+)_", name)
    if spare:
        return spare.group(1)
    if name.upper().startswith("TAP"):
        return "taps"
    if "." in name:
        return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])
    return "cells with flat names"


def holdings(cells, die, width, height, column, row):
    """Say where a window lies and what its placed cells (fillers aside) belong to."""
    x0, y0 = die[0] + column * width, die[1] + row * height
    counts = {}
    for name, x, y in cells:
        if x0 <= x < x0 + width and y0 <= y < y0 + height:
            unit = unit_of(name)
            counts[unit] = counts.get(unit, 0) + 1
    parts = ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items(), key=lambda item: -item[1]))
    return (f"x {x0:.2f} to {x0 + width:.2f} um, y {y0:.2f} to {y0 + height:.2f} um, "
            f"{sum(counts.values())} cells by origin ({parts or 'none'})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cols", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--changed-nets")
    parser.add_argument("--prefix", default="eco_result_")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    die, cells, points = None, [], []
    if not args.def_file:
        fail("give --def, whose DIEAREA places the grid")
    net_names = set()
    if args.changed_nets:
        with open(args.changed_nets) as handle:
            net_names = {line.strip() for line in handle if line.strip()}
    # Without a patch, read every placed cell but fillers, to say what an undrawn window holds
    die, cells, points = read_def(args.def_file, args.prefix if args.changed_nets else "", net_names)
    if args.changed_nets and (not cells or not points):
        fail(f"{args.def_file}: {len(cells)} patch cells and {len(points)} route points found")

    width = (die[2] - die[0]) / args.cols
    height = (die[3] - die[1]) / args.rows
    union = set()
    drawn_by = {}
    for folder in args.folders:
        windows = drawn_windows(folder, die, args.cols, args.rows)
        union |= windows
        for window in windows:
            drawn_by.setdefault(window, []).append(os.path.basename(os.path.normpath(folder)))
        print(f"{folder}: {len(windows)} windows: {' '.join(f'c{c}r{r}' for c, r in sorted(windows))}")
    total = args.cols * args.rows
    undrawn = sorted(set((c, r) for c in range(args.cols) for r in range(args.rows)) - union)
    print(f"all folders: {len(union)} of {total} windows")
    print(f"not drawn: {' '.join(f'c{c}r{r}' for c, r in undrawn)}")
    for column, row in sorted(drawn_by, key=lambda window: (window[1], window[0])):
        print(f"window c{column}r{row}: drawn by {' '.join(drawn_by[(column, row)])}")

    # Without a patch, every window must have been drawn
    if not args.changed_nets:
        for column, row in undrawn:
            print(f"window c{column}r{row} not drawn: {holdings(cells, die, width, height, column, row)}")
        if undrawn:
            print(f"DRC WINDOWS OPEN: {len(undrawn)} of {total} windows drawn by no folder")
            sys.exit(1)
        print(f"DRC WINDOWS ALL DRAWN: {total} of {total}")
        return

    def covered(x, y):
        column = min(int((x - die[0]) // width), args.cols - 1)
        row = min(int((y - die[1]) // height), args.rows - 1)
        return (column, row) in union

    cells_out = [name for name, x, y in cells if not covered(x, y)]
    points_out = [(x, y) for x, y in points if not covered(x, y)]
    print(f"patch cells in a drawn window: {len(cells) - len(cells_out)} of {len(cells)}")
    print(f"changed-net route points in a drawn window: {len(points) - len(points_out)} of {len(points)}")
    if cells_out or points_out:
        outside = sorted(set(f"c{min(int((x - die[0]) // width), args.cols - 1)}"
                             f"r{min(int((y - die[1]) // height), args.rows - 1)}" for x, y in points_out)
                         | set(f"c{min(int((x - die[0]) // width), args.cols - 1)}"
                               f"r{min(int((y - die[1]) // height), args.rows - 1)}"
                               for name, x, y in cells if name in cells_out))
        print(f"DRC WINDOWS OPEN: the patch reaches windows that no folder drew: {' '.join(outside)}")
        sys.exit(1)
    print("DRC WINDOWS COVER THE PATCH")


if __name__ == "__main__":
    main()
