#!/usr/bin/env python3
"""New cells of the ECO that hold a routing violation, for the next round of placement."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: violation_cells.py CELLS_REPORT VIOLATIONS_REPORT")
        return 2
    cells = []
    for line in open(sys.argv[1]):
        if line.startswith("#") or not line.strip():
            continue
        name, master, x, y, width, height = line.split()[:6]
        cells.append((name, float(x), float(y), float(width), float(height)))
    boxes = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", open(sys.argv[2]).read())
    if not boxes:
        print("violation_cells: no violation box in the report", file=sys.stderr)
        return 1

    # A cell holds a violation that lies on it or within a row of it
    margin = 0.5
    found = set()
    for box in boxes:
        x0, y0, x1, y1 = map(float, box)
        for name, x, y, width, height in cells:
            if x0 < x + width + margin and x1 > x - margin and y0 < y + height + margin and y1 > y - margin:
                found.add((name, x, y))
    if not found:
        print("violation_cells: no new cell lies near the violations", file=sys.stderr)
        return 1
    for name, x, y in sorted(found):
        print(f"{name} {x:.3f} {y:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
