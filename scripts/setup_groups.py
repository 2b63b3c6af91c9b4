#!/usr/bin/env python3
"""Setup endpoints grouped by stage."""
import collections
import json
import re
import sys


def module(pin):
    # Register name without its bit, instance indices folded, e.g. g_lane[*].u_compress.magnitude
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_[A-Z_]+_$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: setup_groups.py PATHS.json BOUND_PS OUT.txt")
    paths_file, bound, out_file = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    print(f"setup groups: reading {paths_file}")
    with open(paths_file) as handle:
        text = handle.read()
    # The timer's warnings come ahead of the report in the same stream
    start = text.find("{")
    for line in text[:start].splitlines():
        if not line.startswith("[WARNING"):
            sys.exit(f"setup groups: unexpected line ahead of the report: {line}")
        print(f"setup groups: timer said {line}")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        sys.exit("setup groups: no path in the file")

    groups = collections.defaultdict(list)
    for check in checks:
        slack = check["slack"] * 1e12
        if slack >= bound:
            continue
        start = check["startpoint"]
        end = check["endpoint"]
        data = check["source_path"]
        clock_path = check.get("source_clock_path", [])
        gated = any(step["cell"].startswith("ICG") for step in clock_path)
        cells = 0
        cell_delay = 0.0
        wire_delay = 0.0
        previous = None
        for step in data:
            if previous is not None:
                delay = (step["arrival"] - previous["arrival"]) * 1e12
                if step.get("instance") == previous.get("instance") and step["instance"]:
                    cell_delay += delay
                    cells += 1
                else:
                    wire_delay += delay
            previous = step
        carry = sum(1 for step in data if re.match(r"(FA|MAJ|HA)", step["cell"]) and step["pin"].endswith(("/CON", "/SN", "/Y")))
        key = (module(start) if "/" in start else re.sub(r"\[\d+\]", "[*]", start),
               module(end) if "/" in end else re.sub(r"\[\d+\]", "[*]", end))
        groups[key].append(dict(slack=slack, cells=cells, cell=cell_delay, wire=wire_delay,
                                gated=gated, carry=carry, end=end, type=check.get("path_group", "")))

    with open(out_file, "w") as out:
        out.write(f"# setup endpoints under {bound:.0f} ps, grouped by start and end register, written by scripts/setup_groups.py from {paths_file}\n")
        out.write("endpoints\tworst_ps\tstart\tend\tgroup\tstages\tcell_ps\twire_ps\tcarry_cells\tgated_launch\n")
        total = 0
        for key, items in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
            worst = min(items, key=lambda p: p["slack"])
            total += len(items)
            out.write(f"{len(items)}\t{worst['slack']:.1f}\t{key[0]}\t{key[1]}\t{worst['type']}\t{worst['cells']}\t"
                      f"{worst['cell']:.0f}\t{worst['wire']:.0f}\t{worst['carry']}\t{int(worst['gated'])}\n")
    print(f"setup groups: {total} endpoints in {len(groups)} groups, written to {out_file}")


if __name__ == "__main__":
    main()
