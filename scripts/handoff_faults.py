"""Faulty copies of a hand-off SDC file, which the read check must refuse.

Writes into OUT_DIR:
  unmatched.sdc      an exception that names an instance the netlist does not hold
  unconstrained.sdc  the output delays of the result ports left out
  changed.sdc        the first -max budget of an input raised by one unit of its last digit
and prints each name with the line that the read check must print for it.

    python3 scripts/handoff_faults.py SDC OUT_DIR
"""

import os
import re
import sys


def commands(text):
    """Split SDC text into commands, each with its comment lines, keeping braces that span lines together."""
    found = []
    current = []
    depth = 0
    for line in text.split("\n"):
        current.append(line)
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise ValueError(f"unbalanced braces at: {line}")
        if depth == 0:
            found.append("\n".join(current))
            current = []
    if current:
        raise ValueError("the file ends inside braces")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out_dir = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        parts = commands(handle.read())
    os.makedirs(out_dir, exist_ok=True)

    unmatched = parts + ["set_false_path -from [get_cells {u_nowhere.no_register}]", ""]

    kept = [p for p in parts if not re.match(r"set_output_delay .*\[get_ports \{res_", p)]
    if len(parts) - len(kept) != 2:
        sys.exit(f"handoff faults: expected a -max and a -min output delay on the result ports, found "
                 f"{len(parts) - len(kept)}")

    changed = list(parts)
    for i, part in enumerate(changed):
        match = re.match(r"(set_input_delay .* -max )([0-9.]+)( .*)", part, re.S)
        if match:
            number = match.group(2)
            step = 10 ** -(len(number.split(".")[1]) if "." in number else 0)
            raised = f"{float(number) + step:.{len(number.split('.')[1]) if '.' in number else 0}f}"
            changed[i] = match.group(1) + raised + match.group(3)
            break
    else:
        sys.exit("handoff faults: no input delay with -max")

    cases = {
        "unmatched": (unmatched, "read: Warning"),
        "unconstrained": (kept, "unconstrained endpoints"),
        "changed": (changed, "differs from the layout session's constraints"),
    }
    for name, (content, expected) in cases.items():
        with open(os.path.join(out_dir, name + ".sdc"), "w") as handle:
            handle.write("\n".join(content))
        print(f"{name} {expected}")


if __name__ == "__main__":
    main()
