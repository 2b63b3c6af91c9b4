#!/usr/bin/env python3
"""Faulty copies of an ECO level's routed DEF for the frozen wires check, and the check run on each.

Writes into OUT_DIR, from the ECO level's DEF:
- clock_wire.def: the first routed point of the first clock net moved 36 database units east;
- filler_south.def: the first filler below the north band removed;
- cell_moved.def: the first placed logic cell outside the patch moved one site (54 units) east;
- special_net.def: the first routed point of the special nets moved 36 units east;
and runs scripts/frozen_wires.py on each against the base level's DEF. It passes only if the unchanged
DEF passes and each copy fails with exit 1, naming the net, filler, cell or section that it changed.

Usage: python3 scripts/frozen_wires_faults.py --north-band 0.18 --prefix eco_result_ BASE.def ECO.def CHANGED_NETS OUT_DIR
"""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "frozen_wires.py")


def fail(text):
    print(f"frozen wires faults: FAIL, {text}", flush=True)
    sys.exit(1)


def statements(lines, section):
    """(first line, last line) of each statement of a section"""
    start = next((k for k, line in enumerate(lines) if line.split()[:1] == [section]), None)
    if start is None:
        fail(f"no {section} section")
    k = start + 1
    while not lines[k].strip().startswith(f"END {section}"):
        first = k
        while not lines[k].rstrip().endswith(";"):
            k += 1
        yield first, k
        k += 1


def move_first_point(lines, first, last, shift):
    for k in range(first, last + 1):
        match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)", lines[k])
        if match and re.search(r"\b(ROUTED|NEW|FIXED|COVER|SHIELD)\b", lines[k]):
            lines[k] = lines[k][:match.start(1)] + str(int(match.group(1)) + shift) + lines[k][match.end(1):]
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--north-band", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("changed_nets")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    with open(args.eco_def) as handle:
        source = handle.read().split("\n")

    # The north band's edge as the check prints it, from a run on the unchanged DEF
    command = [sys.executable, CHECK, "--north-band", args.north_band, "--prefix", args.prefix, args.base_def]
    clean = subprocess.run(command + [args.eco_def, args.changed_nets], capture_output=True, text=True)
    print(f"unchanged DEF: exit {clean.returncode}")
    if clean.returncode != 0:
        fail(f"the unchanged DEF does not pass:\n{clean.stdout}{clean.stderr}")
    edge = int(re.search(r"north band above y (\d+)", clean.stdout).group(1))

    cases = {}
    lines = list(source)
    for first, last in statements(lines, "NETS"):
        if "USE CLOCK" in " ".join(lines[first:last + 1]) and move_first_point(lines, first, last, 36):
            cases["clock_wire"] = (lines, "net " + lines[first].split()[1] + " differs")
            break
    lines = list(source)
    for first, last in statements(lines, "COMPONENTS"):
        text = " ".join(lines[first:last + 1])
        place = re.search(r"PLACED \(\s*-?\d+\s+(-?\d+)", text)
        if re.match(r"\s*-\s+\S+\s+(FILLER|sg13g2_fill_)", text) and place and int(place.group(1)) < edge:
            name = lines[first].split()[1]
            del lines[first:last + 1]
            cases["filler_south"] = (lines, f"component removed outside the rule: - {name} ")
            break
    lines = list(source)
    for first, last in statements(lines, "COMPONENTS"):
        text = " ".join(lines[first:last + 1])
        match = re.search(r"\+ PLACED \(\s*(-?\d+)", text)
        name = lines[first].split()[1]
        if match and first == last and not name.startswith(args.prefix) and not name.startswith("FILLER") \
                and not re.search(r"TAP|fill|decap", text, re.I):
            lines[first] = lines[first].replace(match.group(0), f"+ PLACED ( {int(match.group(1)) + 54}", 1)
            cases["cell_moved"] = (lines, f"component changed: - {name} ")
            break
    lines = list(source)
    for first, last in statements(lines, "SPECIALNETS"):
        if move_first_point(lines, first, last, 36):
            cases["special_net"] = (lines, "other sections differ first")
            break
    if len(cases) != 4:
        fail(f"only {sorted(cases)} of the four copies could be written")

    failed = 0
    for name, (lines, expected) in cases.items():
        path = os.path.join(args.out_dir, f"{name}.def")
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        result = subprocess.run(command + [path, args.changed_nets], capture_output=True, text=True)
        caught = result.returncode == 1 and expected in result.stdout
        print(f"{name}: exit {result.returncode}, {'caught' if caught else 'NOT caught'} ({expected.strip()})")
        if not caught:
            failed += 1
            print(result.stdout + result.stderr)
    if failed:
        fail(f"{failed} of {len(cases)} faulty copies not caught")
    print(f"frozen wires faults: PASS, {len(cases)} of {len(cases)} faulty copies caught")


if __name__ == "__main__":
    main()
