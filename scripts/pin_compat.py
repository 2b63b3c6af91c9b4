#!/usr/bin/env python3
"""Pin compatibility of two LEF views of a macro"""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal

NUMBER = re.compile(r"[+-]?(\d+(\.\d*)?|\.\d+)([eE][+-]?\d+)?$")

LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_SINGLE = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "EEQ", "SOURCE", "FIXEDMASK"}
MACRO_REPEATED = {"SITE", "PROPERTY"}
MACRO_COMPARED = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "FIXEDMASK")
PIN_SINGLE = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
              "GROUNDSENSITIVITY"}
PIN_COMPARED = ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "PROPERTY")
OBS_STATEMENTS = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH"}
SUPPLY_USES = {"POWER", "GROUND"}


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.ports = []
        self.antenna = 0

    @property
    def use(self):
        return self.fields.get("USE", ("SIGNAL",))[0]

    def shapes(self):
        return set().union(*self.ports) if self.ports else set()


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.pins = {}
        self.obstructions = set()


def value(token):
    """A number as an exact decimal, any other token as it stands"""
    return Decimal(token) if NUMBER.match(token) else token


def text(number):
    shown = format(number.normalize(), "f")
    return "0" if shown in ("-0", "0") else shown


def show(tokens):
    return " ".join(text(token) if isinstance(token, Decimal) else token for token in tokens)


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def show_shape(shape):
    layer, box = shape
    return f"{layer} ({show(box)})"


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                source = handle.read()
        except OSError as error:
            raise LefError(f"cannot read {path}: {error.strerror}")
        self.tokens = []
        for number, line in enumerate(source.split("\n"), 1):
            for match in re.finditer(r'"[^"]*"|#.*|;|[^\s";]+', line):
                if not match.group().startswith("#"):
                    self.tokens.append((match.group(), number))
            if line.count('"') % 2:
                raise LefError(f"{path}:{number}: quoted string runs past the end of the line")
        self.position = 0

    def fail(self, message, at=None):
        at = self.position if at is None else at
        line = self.tokens[min(at, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        self.next()
        closing = self.next()
        if closing != name:
            self.fail(f"END {closing} where END {name} was expected")


def read_library(path, macro_name):
    reader = Reader(path)
    units = None
    macros = {}
    while reader.peek() is not None:
        keyword = reader.peek()
        if keyword in LIBRARY_STATEMENTS:
            reader.statement()
        elif keyword == "UNITS":
            reader.next()
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    units = value(words[2])
            reader.end("UNITS")
        elif keyword == "PROPERTYDEFINITIONS":
            reader.next()
            while reader.peek() != "END":
                reader.statement()
            reader.end("PROPERTYDEFINITIONS")
        elif keyword == "MACRO":
            reader.next()
            macro = read_macro(reader, reader.next())
            if macro.name in macros:
                reader.fail(f"macro {macro.name} defined twice")
            macros[macro.name] = macro
        elif keyword == "END":
            reader.end("LIBRARY")
            if reader.peek() is not None:
                reader.fail(f"statement {reader.peek()} after END LIBRARY")
        else:
            reader.fail(f"unknown statement {keyword} outside a macro")
    if macro_name not in macros:
        raise LefError(f"{path}: no macro {macro_name} (found: {', '.join(sorted(macros)) or 'none'})")
    macro = macros[macro_name]
    if "SIZE" not in macro.fields:
        raise LefError(f"{path}: macro {macro_name} has no SIZE")
    return units, macro


def read_macro(reader, name):
    macro = Macro(name)
    while reader.peek() != "END":
        keyword = reader.peek()
        if keyword == "PIN":
            reader.next()
            pin = read_pin(reader, reader.next())
            if pin.name in macro.pins:
                reader.fail(f"pin {pin.name} defined twice")
            macro.pins[pin.name] = pin
        elif keyword == "OBS":
            reader.next()
            macro.obstructions = read_obstructions(reader)
        elif keyword in MACRO_SINGLE:
            words = reader.statement()
            if keyword in macro.fields:
                reader.fail(f"{keyword} given twice in macro {name}")
            macro.fields[keyword] = tuple(value(word) for word in words[1:])
        elif keyword in MACRO_REPEATED:
            words = reader.statement()
            macro.fields.setdefault(keyword, []).append(tuple(value(word) for word in words[1:]))
        elif keyword is None:
            reader.fail(f"file ends inside macro {name}")
        else:
            reader.fail(f"unknown statement {keyword} in macro {name}")
    reader.end(name)
    if "SIZE" in macro.fields:
        size = macro.fields["SIZE"]
        if len(size) != 3 or size[1] != "BY" or not all(isinstance(item, Decimal) for item in size[::2]):
            reader.fail(f"SIZE of macro {name} is not 'SIZE width BY height'")
    return macro


def read_pin(reader, name):
    pin = Pin(name)
    while reader.peek() != "END":
        keyword = reader.peek()
        if keyword == "PORT":
            reader.next()
            pin.ports.append(read_port(reader, name))
        elif keyword in PIN_SINGLE:
            words = reader.statement()
            if keyword in pin.fields:
                reader.fail(f"{keyword} given twice in pin {name}")
            pin.fields[keyword] = tuple(words[1:])
        elif keyword == "PROPERTY":
            pin.fields.setdefault("PROPERTY", []).append(" ".join(reader.statement()[1:]))
        elif keyword is not None and keyword.startswith("ANTENNA"):
            reader.statement()
            pin.antenna += 1
        elif keyword is None:
            reader.fail(f"file ends inside pin {name}")
        else:
            reader.fail(f"unknown statement {keyword} in pin {name}")
    reader.end(name)
    if not pin.ports:
        reader.fail(f"pin {name} has no PORT")
    if "PROPERTY" in pin.fields:
        pin.fields["PROPERTY"] = tuple(sorted(pin.fields["PROPERTY"]))
    return pin


def read_port(reader, pin_name):
    layer = None
    shapes = set()
    while reader.peek() != "END":
        keyword = reader.peek()
        start = reader.position
        words = reader.statement()
        if keyword == "LAYER":
            if len(words) != 2:
                reader.fail(f"LAYER with options ({' '.join(words[2:])}) in pin {pin_name} is not handled", start)
            layer = words[1]
        elif keyword == "RECT":
            coordinates = words[1:]
            if coordinates[:1] == ["MASK"]:
                coordinates = coordinates[2:]
            if len(coordinates) != 4 or not all(NUMBER.match(word) for word in coordinates):
                reader.fail(f"RECT in pin {pin_name} is not four numbers: {' '.join(words)}", start)
            if layer is None:
                reader.fail(f"RECT before any LAYER in pin {pin_name}", start)
            x1, y1, x2, y2 = (Decimal(word) for word in coordinates)
            shapes.add((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword in ("CLASS", "POLYGON", "PATH", "VIA", "WIDTH"):
            reader.fail(f"{keyword} in a port of pin {pin_name} is not handled, only RECT", start)
        else:
            reader.fail(f"unknown statement {keyword} in a port of pin {pin_name}", start)
    reader.next()
    if not shapes:
        reader.fail(f"a port of pin {pin_name} has no RECT")
    return frozenset(shapes)


def read_obstructions(reader):
    layer = None
    shapes = set()
    while reader.peek() != "END":
        keyword = reader.peek()
        if keyword not in OBS_STATEMENTS:
            reader.fail(f"unknown statement {keyword} in OBS")
        words = reader.statement()
        if keyword == "LAYER":
            layer = tuple(words[1:])
        else:
            shapes.add((layer, tuple(value(word) for word in words)))
    reader.next()
    return shapes


# Supply pins

def width(box):
    return min(box[2] - box[0], box[3] - box[1])


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def widths(boxes):
    counts = Counter(width(box) for box in boxes)
    return ", ".join(f"{count} x {text(size)}" for size, count in sorted(counts.items()))


def compare_supply(name, reference, candidate, differences, notes):
    for field in ("DIRECTION", "USE", "SHAPE"):
        if reference.fields.get(field) != candidate.fields.get(field):
            differences.append(f"supply {name}: {field} {show(reference.fields.get(field, ('none',)))} in the "
                               f"reference, {show(candidate.fields.get(field, ('none',)))} in the candidate")
    reference_layers = {}
    candidate_layers = {}
    for layer, box in reference.shapes():
        reference_layers.setdefault(layer, []).append(box)
    for layer, box in candidate.shapes():
        candidate_layers.setdefault(layer, []).append(box)

    for layer in sorted(set(reference_layers) | set(candidate_layers)):
        old = sorted(reference_layers.get(layer, []))
        new = sorted(candidate_layers.get(layer, []))
        summary = (f"supply {name} {layer}: reference {len(old)} rectangles ({widths(old) or 'none'}), "
                   f"candidate {len(new)} ({widths(new) or 'none'})")
        uncovered = [box for box in old if not any(contains(outer, box) for outer in new)]
        same = set(old) & set(new)
        grown = [box for box in new if box not in same and any(contains(box, inner) for inner in old)]
        added = [box for box in new if box not in same and box not in grown]
        if not old:
            notes.append(f"{summary}, a layer only in the candidate")
            continue
        if uncovered:
            notes.append(summary)
            for box in uncovered:
                differences.append(f"supply {name} {layer}: reference rectangle ({show(box)}) lies in no candidate "
                                   f"rectangle")
            continue
        if grown or added:
            notes.append(f"{summary}, every reference rectangle covered: {len(same)} unchanged, "
                         f"{len(grown)} grown, {len(added)} added")
            for box in grown:
                notes.append(f"supply {name} {layer}: grown to ({show(box)}), {text(width(box))} wide")
            for box in added:
                notes.append(f"supply {name} {layer}: added ({show(box)}), {text(width(box))} wide")
        else:
            notes.append(f"{summary}, identical")


# Signal pins

def compare_shapes(name, reference, candidate, differences):
    if Counter(reference.ports) == Counter(candidate.ports):
        return
    missing = sorted(reference.shapes() - candidate.shapes())
    extra = sorted(candidate.shapes() - reference.shapes())
    if not missing and not extra:
        differences.append(f"pin {name}: the same shapes, grouped into {counted(len(reference.ports), 'PORT')} in "
                           f"the reference and {len(candidate.ports)} in the candidate")
        return
    if len(missing) == 1 and len(extra) == 1:
        (old_layer, old), (new_layer, new) = missing[0], extra[0]
        if old == new:
            differences.append(f"pin {name}: layer {old_layer} in the reference, {new_layer} in the candidate, "
                               f"at ({show(old)})")
            return
        if old_layer == new_layer and old[2] - old[0] == new[2] - new[0] and old[3] - old[1] == new[3] - new[1]:
            differences.append(f"pin {name}: {old_layer} shape moved by {text(new[0] - old[0])} um in x and "
                               f"{text(new[1] - old[1])} um in y, from ({show(old)}) to ({show(new)})")
            return
    differences.append(f"pin {name}: port shapes differ, reference only: "
                       f"{'; '.join(show_shape(shape) for shape in missing) or 'none'}, candidate only: "
                       f"{'; '.join(show_shape(shape) for shape in extra) or 'none'}")


def compare_signal(name, reference, candidate, differences):
    for field in PIN_COMPARED:
        old = reference.fields.get(field)
        new = candidate.fields.get(field)
        if old != new:
            differences.append(f"pin {name}: {field} {show(old) if old else 'not given'} in the reference, "
                               f"{show(new) if new else 'not given'} in the candidate")
    compare_shapes(name, reference, candidate, differences)


def describe(label, path, units, macro):
    supplies = sorted(name for name, pin in macro.pins.items() if pin.use in SUPPLY_USES)
    signals = len(macro.pins) - len(supplies)
    print(f"pin compat: {label} {path}: macro {macro.name}, SIZE {show(macro.fields['SIZE'])}, "
          f"{signals} signal pins, supply pins {', '.join(supplies) or 'none'}, "
          f"{text(units) if units is not None else 'no'} database units per micron", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare the outline, signal pins and supply pins of two LEF views.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="sts_corr")
    arguments = parser.parse_args()

    # Read both views
    views = {}
    for label, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        try:
            views[label] = read_library(path, arguments.macro)
        except LefError as error:
            print(f"pin compat: FAIL, {label} view unreadable: {error}", flush=True)
            return 2
        describe(label, path, *views[label])
    reference_units, reference = views["reference"]
    candidate_units, candidate = views["candidate"]
    print("pin compat: coordinates compared as exact decimals in microns", flush=True)

    differences = []
    notes = []

    # Compare the macro statements
    if reference_units != candidate_units:
        differences.append(f"UNITS DATABASE MICRONS {reference_units} in the reference, {candidate_units} in the "
                           f"candidate")
    for field in MACRO_COMPARED:
        old = reference.fields.get(field)
        new = candidate.fields.get(field)
        if field in MACRO_REPEATED:
            old, new = sorted(old or []), sorted(new or [])
            shown_old = "; ".join(show(entry) for entry in old) or "not given"
            shown_new = "; ".join(show(entry) for entry in new) or "not given"
        else:
            shown_old = show(old) if old is not None else "not given"
            shown_new = show(new) if new is not None else "not given"
        if old != new:
            differences.append(f"{field} {shown_old} in the reference, {shown_new} in the candidate")
    # Threshold implant layers only tell which cell flavours the block holds, and no wire of the chip uses them,
    # so their obstructions are listed without failing the check
    for label, own, other in (("reference", reference, candidate), ("candidate", candidate, reference)):
        for layer, words in sorted(own.obstructions - other.obstructions, key=str):
            text = f"OBS only in the {label}: LAYER {show(layer or ('none',))} {show(words)}"
            if layer and re.fullmatch(r"S?LVT[NP]|RVT[NP]", str(layer[0] if isinstance(layer, tuple) else layer)):
                print(f"pin compat: note, implant {text}", flush=True)
            else:
                differences.append(text)
    print(f"pin compat: macro statements and OBS compared ({counted(len(differences), 'difference')})", flush=True)

    # Compare the signal pins
    def signal(pin):
        return pin.use not in SUPPLY_USES

    reference_signals = {name for name, pin in reference.pins.items() if signal(pin)}
    candidate_signals = {name for name, pin in candidate.pins.items() if signal(pin)}
    before = len(differences)
    for name in sorted(reference_signals | candidate_signals):
        if name not in candidate.pins:
            differences.append(f"pin {name}: only in the reference")
        elif name not in reference.pins:
            differences.append(f"pin {name}: only in the candidate")
        elif name not in candidate_signals or name not in reference_signals:
            differences.append(f"pin {name}: USE {reference.pins[name].use} in the reference, "
                               f"{candidate.pins[name].use} in the candidate")
        else:
            compare_signal(name, reference.pins[name], candidate.pins[name], differences)
    signals_compared = len(reference_signals & candidate_signals)
    print(f"pin compat: {signals_compared} signal pins compared ({counted(len(differences) - before, 'difference')})",
          flush=True)

    # Compare the supply pins
    reference_supplies = {name for name, pin in reference.pins.items() if not signal(pin)}
    candidate_supplies = {name for name, pin in candidate.pins.items() if not signal(pin)}
    before = len(differences)
    for name in sorted(reference_supplies | candidate_supplies):
        if name in reference_supplies and name in candidate_supplies:
            compare_supply(name, reference.pins[name], candidate.pins[name], differences, notes)
        elif name not in candidate.pins:
            differences.append(f"supply {name}: only in the reference")
        elif name not in reference.pins:
            differences.append(f"supply {name}: only in the candidate")
    supplies_compared = len(reference_supplies & candidate_supplies)
    for note in notes:
        print(f"pin compat: {note}", flush=True)
    print(f"pin compat: {supplies_compared} supply pins compared ({counted(len(differences) - before, 'difference')})",
          flush=True)

    antenna = sum(pin.antenna for pin in reference.pins.values()) + sum(pin.antenna for pin in candidate.pins.values())
    if antenna:
        print(f"pin compat: {antenna} ANTENNA statements read and not compared", flush=True)

    # Report
    compared = f"{signals_compared} signal pins and {supplies_compared} supply pins compared"
    if differences:
        for difference in differences:
            print(f"pin compat: DIFF {difference}", flush=True)
        print(f"pin compat: FAIL, {counted(len(differences), 'difference')}, {compared}", flush=True)
        return 1
    print(f"pin compat: PASS, {compared}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
