#!/usr/bin/env python3
"""Compare an ECO level's routed DEF with its base level's, statement by statement.

Sign-off's frozen check compares ports, pins, outline, the clock tree's cells and the placement, and
counts rerouted nets, but it compares no filler cell and no wire of the clock tree. This check reads
both DEFs whole and passes only if:

- every section but COMPONENTS and NETS is the same, line for line (special nets, pins, rows, tracks,
  vias, blockages), apart from each section's count;
- every component of the base is in the ECO's DEF with the same master, status, place and
  orientation, except fillers removed from the north band;
- every component added is a patch cell (its name starts with --prefix) or a filler in the north band;
- every net whose statement differs, or that was added or removed, is one of the changed nets, and
  every changed net differs; so the wires of every other net, the clock nets included, are unchanged.

The north band is the top --north-band share of the core, whose rows give its extent. It prints the
counts and exits with 1 on any other difference, and with 2 on a file that it can't read.

Usage: python3 scripts/frozen_wires.py --north-band 0.18 --prefix eco_result_ BASE.def ECO.def CHANGED_NETS
"""

import argparse
import re
import sys


def fail(text):
    print(f"frozen_wires: error: {text}", file=sys.stderr)
    sys.exit(2)


def read_def(path):
    """Return the other sections' lines, and the components and nets as name -> statement text."""
    other = []
    components = {}
    nets = {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section in ("COMPONENTS", "NETS"):
                if stripped == f"END {section}":
                    if statement:
                        fail(f"{path}: unfinished statement at END {section}")
                    section = None
                    other.append(stripped)
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    match = re.match(r"-\s+(\S+)", text)
                    if not match:
                        fail(f"{path}: unparsed statement in {section}: {text[:80]}")
                    table = components if section == "COMPONENTS" else nets
                    if match.group(1) in table:
                        fail(f"{path}: {match.group(1)} twice in {section}")
                    table[match.group(1)] = text
                continue
            words = stripped.split()
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                other.append(words[0])
                continue
            if stripped.startswith("#") or not stripped:
                continue
            # A section's count follows what it holds, so only its name is compared
            if len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0].isupper():
                other.append(words[0])
                continue
            other.append(stripped)
    if section is not None:
        fail(f"{path}: no END {section}")
    if not components or not nets:
        fail(f"{path}: {len(components)} components and {len(nets)} nets read")
    return other, components, nets


def place_of(text):
    match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    return (int(match.group(1)), int(match.group(2))) if match else None


def band_bottom(other, share):
    """The north band's lower edge in database units, from the rows of the core."""
    rows = [(int(m.group(1)), m.group(2)) for m in
            (re.match(r"ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s+(\S+)", line) for line in other) if m]
    if len(rows) < 2:
        fail("fewer than two ROW statements")
    ys = sorted({y for y, _ in rows})
    pitch = min(b - a for a, b in zip(ys, ys[1:]))
    bottom, top = ys[0], ys[-1] + pitch
    return top - int(share * (top - bottom))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--north-band", type=float, required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("changed_nets")
    args = parser.parse_args()

    try:
        with open(args.changed_nets) as handle:
            changed = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        fail(f"{args.changed_nets}: {error}")
    if not changed:
        fail(f"{args.changed_nets}: no nets")

    base_other, base_components, base_nets = read_def(args.base_def)
    eco_other, eco_components, eco_nets = read_def(args.eco_def)
    problems = []

    # Every section but the components and nets, line for line
    if base_other != eco_other:
        for index, (a, b) in enumerate(zip(base_other, eco_other)):
            if a != b:
                problems.append(f"other sections differ first at their line {index}: '{a[:60]}' against '{b[:60]}'")
                break
        else:
            problems.append(f"other sections differ in length: {len(base_other)} and {len(eco_other)} lines")
    edge = band_bottom(base_other, args.north_band)

    def is_filler(text):
        # A filler by its master's name, FILLER* on ASAP7 and sg13g2_fill_* on IHP
        return re.match(r"-\s+\S+\s+(?:FILLER|sg13g2_fill_)", text) is not None

    def in_band(text):
        place = place_of(text)
        return place is not None and place[1] >= edge

    removed = set(base_components) - set(eco_components)
    added = set(eco_components) - set(base_components)
    changed_cells = [name for name in set(base_components) & set(eco_components)
                     if base_components[name] != eco_components[name]]
    fillers_removed = [name for name in removed if is_filler(base_components[name]) and in_band(base_components[name])]
    fillers_added = [name for name in added if is_filler(eco_components[name]) and in_band(eco_components[name])]
    patch_cells = [name for name in added if name.startswith(args.prefix) and not is_filler(eco_components[name])]
    for name in sorted(set(removed) - set(fillers_removed))[:10]:
        problems.append(f"component removed outside the rule: {base_components[name][:100]}")
    for name in sorted(set(added) - set(fillers_added) - set(patch_cells))[:10]:
        problems.append(f"component added outside the rule: {eco_components[name][:100]}")
    for name in sorted(changed_cells)[:10]:
        problems.append(f"component changed: {base_components[name][:90]} -> {eco_components[name][:90]}")
    if not patch_cells:
        problems.append("no patch cell added")

    differing = {name for name in set(base_nets) | set(eco_nets) if base_nets.get(name) != eco_nets.get(name)}
    for name in sorted(differing - changed)[:10]:
        problems.append(f"net {name} differs but is not a changed net")
    for name in sorted(changed - differing)[:10]:
        problems.append(f"changed net {name} is the same in both DEFs")

    print(f"north band above y {edge} database units")
    print(f"components: {len(base_components)} in the base, {len(eco_components)} in the ECO; "
          f"{len(patch_cells)} patch cells added, {len(fillers_removed)} band fillers removed and "
          f"{len(fillers_added)} added, {len(changed_cells)} changed")
    unchanged = [name for name in set(base_nets) & set(eco_nets) if name not in differing]
    clock_nets = [name for name in unchanged if "USE CLOCK" in base_nets[name]]
    print(f"nets: {len(base_nets)} in the base, {len(eco_nets)} in the ECO; {len(differing)} differ, "
          f"of {len(changed)} changed nets; {len(unchanged)} unchanged, {len(clock_nets)} clock nets among them")
    if not clock_nets:
        problems.append("no unchanged clock net found")
    print(f"other sections: {len(base_other)} lines, {'equal' if base_other == eco_other else 'different'}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FROZEN WIRES FAIL: {len(problems)} differences outside the patch")
        sys.exit(1)
    print("FROZEN WIRES PASS")


if __name__ == "__main__":
    main()
