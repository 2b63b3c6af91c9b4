#!/usr/bin/env python3
"""The spare check of scripts/check_floorplan.tcl on faulty copies of a layout's DEF.

Each copy of the DEF holds one fault of the spare cells of group spare_g01: a spare missing (renamed), moved by two
sites, of another master, a logic input off its tie net, a logic output driving a design net, the flop's data input
or reset on a design net, its clock on a clock gate's output, or its scan input cut from its chain. The check must
exit 1 with the named item FAIL on each copy, and pass on the unchanged DEF. A copy that can't be made, a check that
can't finish or a fault that the check passes fails this script.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

# Kit cells that the faults use: another master of the same pins, and the clock gates
OTHER_MASTER = {"AND3x1_ASAP7_75t_R": "AND3x2_ASAP7_75t_R", "sg13g2_and3_1": "sg13g2_and3_2"}
CLOCK_GATE = re.compile(r"^(ICGx\d+_ASAP7_75t_[LRS]+|sg13g2_slgcp_1)$")


def sections(text):
    """Start and end offsets of the COMPONENTS and NETS sections."""
    found = {}
    for name in ("COMPONENTS", "NETS"):
        start = re.search(rf"^{name} \d+ ;$", text, re.M)
        end = re.search(rf"^END {name}$", text, re.M)
        if not start or not end:
            raise ValueError(f"no {name} section")
        found[name] = (start.end(), end.start())
    return found


def statements(text, span):
    """Statements of a section as (start, end, text), each from '- ' to its ';'."""
    result = []
    start, end = span
    for match in re.finditer(r"^\s*- .*?;\s*$", text[start:end], re.M | re.S):
        result.append((start + match.start(), start + match.end(), match.group(0)))
    return result


def net_of(nets, instance, pin):
    """The net statement that holds ( instance pin )."""
    token = f"( {instance} {pin} )"
    for statement in nets:
        if token in statement[2]:
            return statement
    raise ValueError(f"no net holds {token}")


def design_net(nets):
    """A signal net of the design: not a spare's, not a supply, with a driver and a load."""
    for statement in nets:
        name = statement[2].split()[1]
        if name.startswith("spare_") or "+ USE POWER" in statement[2] or "+ USE GROUND" in statement[2]:
            continue
        if name.startswith("clknet") or "+ USE CLOCK" in statement[2]:
            continue
        if statement[2].count("( ") >= 2 and "( PIN" not in statement[2]:
            return statement
    raise ValueError("no design net found")


def replace(text, edits):
    """Apply (start, end, new) edits, last first."""
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def move_pin(text, nets, instance, pin, target):
    """Move ( instance pin ) from its net onto the net statement target."""
    token = f"( {instance} {pin} )"
    source = net_of(nets, instance, pin)
    if source[0] == target[0]:
        raise ValueError(f"{token} is already on the target net")
    removed = source[2].replace(token, "", 1)
    name = target[2].split()[1]
    added = target[2].replace(f"- {name} ", f"- {name} {token} ", 1)
    return replace(text, [(source[0], source[1], removed), (target[0], target[1], added)])


def make_faults(text, kit_ihp):
    spans = sections(text)
    components = statements(text, spans["COMPONENTS"])
    nets = statements(text, spans["NETS"])
    by_name = {statement[2].split()[1]: statement for statement in components}
    group = "spare_g01"
    for name in ("flop", "ao21_1", "and3_1", "nor2_1", "nand2_1"):
        if f"{group}_{name}" not in by_name:
            raise ValueError(f"no component {group}_{name}")
    faults = {}

    # A spare missing: renamed in its component and on its nets
    old = f"{group}_and4_1"
    faults["spare_missing"] = ("spares_place", text.replace(f"- {old} ", "- spare_gone_and4_1 ", 1)
                               .replace(f"( {old} ", "( spare_gone_and4_1 "))

    # A spare moved by two sites
    statement = by_name[f"{group}_nor2_1"]
    match = re.search(r"\( (-?\d+) (-?\d+) \)", statement[2])
    step = 2 * (960 if kit_ihp else 108)
    moved = statement[2][:match.start()] + f"( {int(match.group(1)) + step} {match.group(2)} )" + \
        statement[2][match.end():]
    faults["spare_moved"] = ("spares_place", replace(text, [(statement[0], statement[1], moved)]))

    # A spare of another master
    statement = by_name[f"{group}_and3_1"]
    master = statement[2].split()[2]
    if master not in OTHER_MASTER:
        raise ValueError(f"no other master known for {master}")
    faults["spare_master"] = ("spares_place", replace(text, [(statement[0], statement[1],
                                                             statement[2].replace(master, OTHER_MASTER[master], 1))]))

    # A logic input on another group's tie net
    other_tie = next(statement for statement in nets if statement[2].split()[1].startswith("spare_g02_tielo_"))
    faults["spare_input_untied"] = ("spares_logic", move_pin(text, nets, f"{group}_ao21_1", "A1" if not kit_ihp
                                                             else "A1", other_tie))

    # A logic output driving a design net
    target = design_net(nets)
    name = target[2].split()[1]
    driven = target[2].replace(f"- {name} ", f"- {name} ( {group}_nand2_1 Y ) ", 1)
    faults["spare_output_used"] = ("spares_logic", replace(text, [(target[0], target[1], driven)]))

    # The flop's data input, and its reset, on a design net
    faults["spare_flop_data"] = ("spares_flops", move_pin(text, nets, f"{group}_flop", "D", target))
    if kit_ihp:
        faults["spare_flop_reset"] = ("spares_flops", move_pin(text, nets, f"{group}_flop", "RESET_B", target))

    # The flop's clock on a clock gate's output
    gates = [statement[2].split()[1] for statement in components if CLOCK_GATE.match(statement[2].split()[2])]
    if not gates:
        raise ValueError("no clock gate in the DEF")
    gated = net_of(nets, gates[0], "GCLK")
    faults["spare_flop_gated"] = ("spares_flops", move_pin(text, nets, f"{group}_flop", "CLK", gated))

    # The flop's scan input cut from its chain
    scan_in = "SCD" if kit_ihp else "SI"
    source = net_of(nets, f"{group}_flop", scan_in)
    faults["spare_flop_unchained"] = ("spares_flops", replace(text, [(source[0], source[1], source[2].replace(
        f"( {group}_flop {scan_in} )", "", 1))]))
    return faults


def run_check(level, def_file, chain_file, log):
    environment = dict(os.environ, KIT=level, DEF_FILE=str(def_file), CHAIN_FILE=str(chain_file))
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_floorplan.tcl"],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=900)
    return result.returncode, pathlib.Path(log).read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("chain_file")
    parser.add_argument("work_dir")
    args = parser.parse_args()

    work = pathlib.Path(args.work_dir)
    work.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(args.def_file).read_text()
    try:
        faults = make_faults(text, args.level.startswith("ihp"))
    except ValueError as error:
        print(f"SPARE FAULTS FAIL: {args.level}: no faulty copy made: {error}")
        return 2

    failures = []
    status, log = run_check(args.level, args.def_file, args.chain_file, work / "unchanged.log")
    spare_lines = [line for line in log.splitlines() if line.startswith("spares_")]
    if status != 0 or len(spare_lines) != 3 or any(" PASS " not in line for line in spare_lines):
        failures.append(f"unchanged DEF: exit {status}, {len(spare_lines)} spare items: {'; '.join(spare_lines)}")
    else:
        print(f"spare faults: {args.level} unchanged DEF passes the 3 spare items")

    for name, (item, faulty) in faults.items():
        if faulty == text:
            failures.append(f"{name}: the copy equals the DEF")
            continue
        def_file = work / f"{name}.def"
        def_file.write_text(faulty)
        status, log = run_check(args.level, def_file, args.chain_file, work / f"{name}.log")
        lines = [line for line in log.splitlines() if line.startswith(item + " ")]
        if status == 1 and lines and " FAIL " in lines[0]:
            print(f"spare faults: {args.level} {name} caught: {' '.join(lines[0].split())[:200]}")
        else:
            failures.append(f"{name}: exit {status}, {item}: {lines[0] if lines else 'not reported'}")
        def_file.unlink()

    for failure in failures:
        print(f"spare faults: {args.level} {failure}")
    if failures:
        print(f"SPARE FAULTS FAIL: {args.level}: {len(failures)} of {len(faults) + 1} cases not as expected")
        return 1
    print(f"SPARE FAULTS PASS: {args.level}: {len(faults)} of {len(faults)} faults caught, unchanged DEF passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
