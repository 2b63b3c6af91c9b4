"""Clock insertion delay that the block's Liberty views give.

Reads each view's min_clock_tree_path and max_clock_tree_path tables of the clock pins, rising edge, and prints the
delay at an ideal clock edge and at a given clock slew at the block's pin, interpolated in the table. Fails where a
view, a clock pin or one of its two tables is missing.

    python3 scripts/view_clock.py SLEW VIEW.lib...
"""

import re
import sys

CLOCKS = ("clk", "pclk")


def read_view(path):
    """{(pin, timing_type): (index_1, values)} of the clock tree path tables, rising edge, and the time unit."""
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if not unit:
        sys.exit(f"view clock: FAIL {path} has no time_unit")
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(x) for x in index.group(1).split(",")]
    tables = {}
    # Walk the groups, keeping the name of the pin that each timing group stands in
    stack = []
    for token in re.finditer(r"cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\)|"
                             r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{|\}|timing_type\s*:\s*(\w+)\s*;", text):
        if token.group(3):
            stack.append((token.group(3), token.group(4).strip('"'), {}))
        elif token.group(0) == "}":
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            kind, _, found = stack.pop()
            if kind == "timing" and found.get("type", "").endswith("clock_tree_path") and "rise" in found:
                pins = [name for group, name, _ in stack if group == "pin"]
                if pins:
                    tables[(pins[-1], found["type"])] = found["rise"]
        elif token.group(5):
            if stack:
                stack[-1][2]["type"] = token.group(5)
        elif token.group(1):
            template = token.group(1)
            if template not in templates:
                raise ValueError(f"{path}: cell_rise names the unknown template {template}")
            values = [float(x) for x in token.group(2).split(",")]
            if len(values) != len(templates[template]):
                raise ValueError(f"{path}: a table of template {template} has {len(values)} values")
            if stack:
                stack[-1][2]["rise"] = (templates[template], values)
            # The values' closing brace ends the cell_rise group
            stack.append(("cell_rise", template, {}))
    return unit.group(1), tables


def at(table, slew):
    index, values = table
    if slew <= index[0]:
        return values[0]
    for i in range(1, len(index)):
        if slew <= index[i]:
            share = (slew - index[i - 1]) / (index[i] - index[i - 1])
            return values[i - 1] + share * (values[i] - values[i - 1])
    raise ValueError(f"slew {slew} lies beyond the table's last index {index[-1]}")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    slew = float(sys.argv[1])
    print(f"# view, clock, min and max clock tree path at an ideal edge, then at a slew of {sys.argv[1]}")
    for path in sys.argv[2:]:
        unit, tables = read_view(path)
        for clock in CLOCKS:
            row = []
            for point in (0.0, slew):
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    if (clock, kind) not in tables:
                        sys.exit(f"view clock: FAIL {path} has no {kind} table at {clock}")
                    row.append(at(tables[(clock, kind)], point))
            print(f"{path} {clock} " + " ".join(f"{x:.4g}" for x in row) + f" {unit}")


if __name__ == "__main__":
    main()
