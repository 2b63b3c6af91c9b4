#!/usr/bin/env python3
"""Splice the routes of the changed nets into the patched layout."""

import re
import sys


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"splice: no {name} section")
    return match


def entries(body):
    """Net entries by their unescaped name, each the text from its '- ' line to the next."""
    found = {}
    order = []
    for piece in re.split(r"(?m)^(?=\s*- )", body):
        if not piece.strip():
            continue
        name = piece.split()[1].replace("\\", "")
        found[name] = piece
        order.append(name)
    return found, order


def connections(entry):
    head = entry.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        print("usage: splice_def.py PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF")
        return 2
    patched_file, routed_file, changed_file, out_file = sys.argv[1:]
    patched = open(patched_file).read()
    routed = open(routed_file).read()
    changed = [line.strip().replace("\\", "") for line in open(changed_file) if line.strip()]

    # Refuse a route that added or moved cells
    if section(patched, "COMPONENTS").group(1) != section(routed, "COMPONENTS").group(1):
        print("splice: the router changed the components, so its routes can't be spliced")
        return 1

    nets_match = section(patched, "NETS")
    patched_nets, order = entries(nets_match.group(1))
    routed_nets, _ = entries(section(routed, "NETS").group(1))
    print(f"splice: {len(patched_nets)} nets in {patched_file}, {len(routed_nets)} routed in {routed_file}")

    # Take each changed net from the route, with the same pins
    for name in changed:
        if name not in patched_nets or name not in routed_nets:
            print(f"splice: changed net {name} is missing from one of the layouts")
            return 1
        if connections(patched_nets[name]) != connections(routed_nets[name]):
            print(f"splice: changed net {name} has other pins in the route")
            return 1
        if "+ ROUTED" not in routed_nets[name]:
            print(f"splice: changed net {name} has no route")
            return 1
        patched_nets[name] = routed_nets[name]

    # Every other net keeps its wiring as it was
    body = "".join(patched_nets[name] for name in order)
    spliced = patched[:nets_match.start(1)] + body + patched[nets_match.end(1):]
    with open(out_file, "w") as stream:
        stream.write(spliced)
    print(f"splice: {len(changed)} changed nets spliced into {out_file}, {len(order) - len(changed)} nets as they were")
    return 0


if __name__ == "__main__":
    sys.exit(main())
