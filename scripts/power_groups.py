#!/usr/bin/env python3
"""Power of register groups from sign-off's per-instance report"""

import csv
import re
import sys

# Register groups of the clock gating changes, each with the gate that clocks it
GROUPS = [
    ("compressor stages", r"g_lane\[\d+\]\.u_compress\.(abs_|magnitude|code)|g_lane\[\d+\]\.u_compress\.u_\w+_gate\."),
    ("median compare stage", r"g_lane\[\d+\]\.u_median\.(codes\[|codes_group|not_above)|g_lane\[\d+\]\.u_median\.u_compare_gate\."),
    ("accumulator group select", r"g_lane\[\d+\]\.u_accum\.(sum_group|u_select_gate\.)"),
    ("history flags", r"g_lane\[\d+\]\.u_history\.(row_valid|read_group|u_flags_gate\.)"),
    ("clip levels", r"g_lane\[\d+\]\.u_clip\.(level_|u_level_gate\.)"),
    ("lane row copies", r"u_ctrl\.(lane_row|row_moved|u_row_gate\.)"),
    ("block-end groups", r"u_ctrl\.(end_group|u_end_gate\.)"),
    ("level source copy", r"u_ctrl\.level_last"),
    ("combiner stages", r"u_combine\.(hold_group|quad_|near_peak|first_tap|first_code|u_(hold|quad|near|first)_gate\.)"),
]
SEQUENTIAL = re.compile(r"DFF|SDF|sdfrbpq|dfrbp|ICG|lgcp")


def read(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in reader.fieldnames:
                sys.exit(f"power groups: {path} has no column {field}")
        for row in reader:
            rows[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
    if not rows:
        sys.exit(f"power groups: {path} holds no instance")
    return rows


def totals(rows):
    result = {}
    for label, pattern in GROUPS:
        expression = re.compile(pattern)
        count = 0
        power = 0.0
        for name, (cell, watts) in rows.items():
            if SEQUENTIAL.search(cell) and expression.search(name):
                count += 1
                power += watts
        result[label] = (count, power * 1e3)
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_groups.py BEFORE/instances.tsv AFTER/instances.tsv")
    before = totals(read(sys.argv[1]))
    after = totals(read(sys.argv[2]))
    print(f"{'group':28s} {'cells':>6s} {'before mW':>10s} {'cells':>6s} {'after mW':>9s} {'saved mW':>9s}")
    for label, _ in GROUPS:
        count_before, power_before = before[label]
        count_after, power_after = after[label]
        if count_after == 0:
            sys.exit(f"power groups: no register of '{label}' in {sys.argv[2]}")
        print(f"{label:28s} {count_before:6d} {power_before:10.3f} {count_after:6d} {power_after:9.3f} "
              f"{power_before - power_after:9.3f}")
    saved = sum(before[label][1] - after[label][1] for label, _ in GROUPS)
    print(f"{'all groups':28s} {'':6s} {'':10s} {'':6s} {'':9s} {saved:9.3f}")


if __name__ == "__main__":
    main()
