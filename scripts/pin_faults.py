#!/usr/bin/env python3
"""Faulty copies of a macro LEF for the pin compatibility check"""

import argparse
import os
import re
import sys
from decimal import Decimal

from pin_compat import text

MOVED_PIN = "clk"
LAYER_PIN = "west_pol"
DIRECTION_PIN = "res_valid"
REMOVED_PIN = "east_blk"
STRAP_NET = "VDD"
WIDENED_NET = "VSS"


def fail(message):
    print(f"pin compat faults: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def progress(message):
    print(f"pin compat faults: {message}", file=sys.stderr, flush=True)


def routing_layers(path):
    """{name: (direction, pitch)} of the routing layers, in the order of the technology LEF"""
    try:
        with open(path) as handle:
            source = handle.read()
    except OSError as error:
        fail(f"cannot read the technology LEF {path}: {error.strerror}")
    source = re.sub(r'"[^"]*"', '""', source)
    source = re.sub(r"#.*", "", source)
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", source, re.M | re.S):
        body = match.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([0-9.]+)(\s+([0-9.]+))?\s*;", body, re.M)
        if not direction or not pitch:
            fail(f"routing layer {match.group(1)} of {path} has no DIRECTION or PITCH")
        # A pitch given as x and y takes the one across the layer's direction
        value = pitch.group(1)
        if pitch.group(3) and direction.group(1) == "HORIZONTAL":
            value = pitch.group(3)
        layers[match.group(1)] = (direction.group(1), Decimal(value))
    if not layers:
        fail(f"no routing layer in {path}")
    return layers


def pin_block(lines, name):
    """Line indices of PIN name and of its END"""
    start = next((i for i, line in enumerate(lines) if line.split() == ["PIN", name]), None)
    if start is None:
        fail(f"no pin {name} in the reference")
    end = next((i for i in range(start + 1, len(lines)) if lines[i].split() == ["END", name]), None)
    if end is None:
        fail(f"pin {name} has no END")
    return start, end


def pin_layer(lines, name):
    start, end = pin_block(lines, name)
    layers = {line.split()[1] for line in lines[start:end] if line.split()[:1] == ["LAYER"]}
    if len(layers) != 1:
        fail(f"pin {name} lies on {len(layers)} layers, one was expected")
    return layers.pop()


def rect_lines(lines, name):
    start, end = pin_block(lines, name)
    found = [i for i in range(start, end) if lines[i].split()[:1] == ["RECT"]]
    if not found:
        fail(f"pin {name} has no RECT")
    return found


def rect(line):
    words = line.split()
    if len(words) != 6 or words[5] != ";":
        fail(f"RECT line not handled: {line.strip()}")
    return [Decimal(word) for word in words[1:5]]


def rect_line(line, box):
    indent = line[:len(line) - len(line.lstrip())]
    return f"{indent}RECT  {' '.join(text(number) for number in box)} ;"


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a macro LEF and list the expected outcomes.")
    parser.add_argument("reference")
    parser.add_argument("tech_lef")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    with open(arguments.reference) as handle:
        lines = handle.read().split("\n")
    layers = routing_layers(arguments.tech_lef)
    order = list(layers)
    os.makedirs(arguments.out_dir, exist_ok=True)
    cases = []

    def write(name, content, status, expected):
        with open(os.path.join(arguments.out_dir, name + ".lef"), "w") as handle:
            handle.write("\n".join(content))
        cases.append(f"{name} {status} {expected}")

    # Keep the reference as it is
    write("self", lines, 0, "PASS, ")

    # Move one signal pin by one track of its layer
    layer = pin_layer(lines, MOVED_PIN)
    if layer not in layers:
        fail(f"pin {MOVED_PIN} is on {layer}, which the technology LEF does not route")
    direction, pitch = layers[layer]
    moved = list(lines)
    for i in rect_lines(moved, MOVED_PIN):
        x1, y1, x2, y2 = rect(moved[i])
        if direction == "VERTICAL":
            moved[i] = rect_line(moved[i], [x1 + pitch, y1, x2 + pitch, y2])
        else:
            moved[i] = rect_line(moved[i], [x1, y1 + pitch, x2, y2 + pitch])
    shift = f"{text(pitch)} um in x" if direction == "VERTICAL" else f"0 um in x and {text(pitch)} um in y"
    progress(f"{MOVED_PIN} moved by one {layer} track, {text(pitch)} um ({direction.lower()} layer, technology LEF)")
    write("moved", moved, 1, f"pin {MOVED_PIN}: {layer} shape moved by {shift}")

    # Put one pin on the next routing layer up
    layer = pin_layer(lines, LAYER_PIN)
    if layer not in layers or order.index(layer) + 1 >= len(order):
        fail(f"pin {LAYER_PIN} is on {layer}, with no routing layer above it")
    above = order[order.index(layer) + 1]
    changed = list(lines)
    start, end = pin_block(changed, LAYER_PIN)
    for i in range(start, end):
        if changed[i].split()[:2] == ["LAYER", layer]:
            changed[i] = changed[i].replace(f"LAYER {layer}", f"LAYER {above}")
    write("layer", changed, 1, f"pin {LAYER_PIN}: layer {layer} in the reference, {above} in the candidate")

    # Turn one output into an input
    turned = list(lines)
    start, end = pin_block(turned, DIRECTION_PIN)
    found = [i for i in range(start, end) if turned[i].split() == ["DIRECTION", "OUTPUT", ";"]]
    if len(found) != 1:
        fail(f"pin {DIRECTION_PIN} is not an output")
    turned[found[0]] = turned[found[0]].replace("OUTPUT", "INPUT")
    write("direction", turned, 1, f"pin {DIRECTION_PIN}: DIRECTION OUTPUT in the reference, INPUT in the candidate")

    # Remove one signal pin
    start, end = pin_block(lines, REMOVED_PIN)
    write("removed", lines[:start] + lines[end + 1:], 1, f"pin {REMOVED_PIN}: only in the reference")

    # Widen the outline by one track of the north and south pin layer
    layer = pin_layer(lines, MOVED_PIN)
    pitch = layers[layer][1]
    found = [i for i, line in enumerate(lines) if line.split()[:1] == ["SIZE"]]
    if len(found) != 1:
        fail(f"{len(found)} SIZE statements in the reference, one was expected")
    words = lines[found[0]].split()
    if len(words) != 5 or words[2] != "BY":
        fail(f"SIZE line not handled: {lines[found[0]].strip()}")
    wider = list(lines)
    grown = text(Decimal(words[1]) + pitch)
    wider[found[0]] = lines[found[0]].replace(f"SIZE {words[1]} ", f"SIZE {grown} ")
    write("size", wider, 1, f"SIZE {words[1]} BY {words[3]} in the reference, {grown} BY {words[3]} in the candidate")

    # Remove one power strap
    straps = rect_lines(lines, STRAP_NET)
    middle = straps[len(straps) // 2]
    box = rect(lines[middle])
    strap_layer = pin_layer(lines, STRAP_NET)
    write("strap", lines[:middle] + lines[middle + 1:], 1,
          f"supply {STRAP_NET} {strap_layer}: reference rectangle ({' '.join(text(n) for n in box)}) lies in no "
          f"candidate rectangle")

    # Widen one ground strap and add a power strap halfway between two, which the check must accept
    strengthened = list(lines)
    widened = rect_lines(strengthened, WIDENED_NET)[0]
    x1, y1, x2, y2 = rect(strengthened[widened])
    layer_direction, strap_pitch = layers[strap_layer]
    if layer_direction == "HORIZONTAL":
        strengthened[widened] = rect_line(strengthened[widened], [x1, y1, x2, y2 + strap_pitch])
    else:
        strengthened[widened] = rect_line(strengthened[widened], [x1, y1, x2 + strap_pitch, y2])
    first, second = rect_lines(strengthened, STRAP_NET)[:2]
    halfway = [(a + b) / 2 for a, b in zip(rect(strengthened[first]), rect(strengthened[second]))]
    strengthened.insert(first + 1, rect_line(strengthened[first], halfway))
    write("strengthened", strengthened, 0, f"supply {WIDENED_NET} {strap_layer}: grown to")

    # Add a statement that the check does not know to one port
    unknown = list(lines)
    start, end = pin_block(unknown, MOVED_PIN)
    found = [i for i in range(start, end) if unknown[i].split()[:1] == ["LAYER"]]
    unknown.insert(found[0] + 1, "        SPOT 0 0 ;")
    write("statement", unknown, 2, f"unknown statement SPOT in a port of pin {MOVED_PIN}")

    # Drop the SIZE statement
    write("nosize", [line for line in lines if line.split()[:1] != ["SIZE"]], 2, "has no SIZE")

    for case in cases:
        print(case)
    progress(f"{len(cases)} copies of {arguments.reference} in {arguments.out_dir}")


if __name__ == "__main__":
    main()
