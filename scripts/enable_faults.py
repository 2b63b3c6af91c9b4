#!/usr/bin/env python3
"""Clock gate enables held off, one at a time, against the testbench"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

GATE = re.compile(r"corr_clock_gate\s+(\w+)\s*\((.*?)\);", re.S)
ENABLE = re.compile(r"(\.enable\s*\()(.*?)(\)\s*,)", re.S)


def fail(text):
    print(f"enable faults: {text}", flush=True)
    print("ENABLE FAULTS FAIL", flush=True)
    sys.exit(1)


def find_gates(files):
    gates = []
    for path in files:
        text = open(path).read()
        for match in GATE.finditer(text):
            enable = ENABLE.search(match.group(2))
            if enable is None:
                fail(f"{path}: clock gate {match.group(1)} has no enable connection")
            start = match.start(2) + enable.start(2)
            end = match.start(2) + enable.end(2)
            module = re.findall(r"^module\s+(\w+)", text[:match.start()], re.M)
            gates.append({
                "file": path,
                "module": module[-1] if module else "?",
                "name": match.group(1),
                "enable": " ".join(enable.group(2).split()),
                "span": (start, end),
            })
    return gates


def run_bench(simulator, top, list_file, plusargs, period_ns, log_file):
    command = shlex.split(simulator) + [top, "-f", list_file] + shlex.split(plusargs) + [f"+period_ns={period_ns}"]
    with open(log_file, "w") as log:
        log.write("command: " + " ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            log.write("timed out\n")
            return "hang"
    text = open(log_file).read()
    errors = re.search(r"^(ERROR|FATAL)\b|\$error|assertion failed", text, re.M)
    if result.returncode == 0 and not errors and re.search(r"^BENCH PASS$", text, re.M):
        return "pass"
    return "fail"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_list")
    parser.add_argument("work_dir")
    parser.add_argument("design_json")
    parser.add_argument("--runs", default="", help="comma-separated run names to use; default: every run")
    arguments = parser.parse_args()

    simulator = os.environ.get("SIMULATOR", "").strip()
    if not simulator:
        fail("no simulator command given (SIMULATOR)")
    for path in (arguments.model_list, arguments.design_json):
        if not os.access(path, os.R_OK):
            fail(f"cannot read {path}")
    design = json.load(open(arguments.design_json))
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    runs = bench["plusargs"]
    if arguments.runs:
        wanted = arguments.runs.split(",")
        runs = [run for run in runs if run.split()[0].lstrip("+").replace("test=", "") in wanted]
        if len(runs) != len(wanted):
            fail(f"runs {arguments.runs} not all found in {arguments.design_json}")
    if not runs:
        fail("no bench run")

    # Find every clock gate of the RTL
    rtl = design["files"]
    gates = find_gates(rtl)
    if not gates:
        fail("no clock gate found in the RTL")
    print(f"enable faults: {len(gates)} clock gates, {len(runs)} runs each", flush=True)

    # The unchanged RTL must pass every run first
    shutil.rmtree(arguments.work_dir, ignore_errors=True)
    os.makedirs(arguments.work_dir)
    missed = []

    def build_list(folder, replace=None):
        os.makedirs(folder, exist_ok=True)
        list_file = os.path.join(folder, "files.f")
        with open(list_file, "w") as output:
            output.write(f"-f {os.path.abspath(arguments.model_list)}\n")
            for path in rtl:
                if replace is not None and path == replace["file"]:
                    text = open(path).read()
                    start, end = replace["span"]
                    copy = os.path.join(folder, os.path.basename(path))
                    with open(copy, "w") as changed:
                        changed.write(text[:start] + "1'b0" + text[end:])
                    output.write(os.path.abspath(copy) + "\n")
                else:
                    output.write(os.path.abspath(path) + "\n")
            for path in bench["files"]:
                output.write(os.path.abspath(path) + "\n")
        return list_file

    control = os.path.join(arguments.work_dir, "control")
    list_file = build_list(control)
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        verdict = run_bench(simulator, bench["top"], list_file, plusargs, period_ns,
                            os.path.join(control, name + ".log"))
        if verdict != "pass":
            fail(f"unchanged RTL: run {name} gave {verdict}, see {control}")
    print("enable faults: unchanged RTL passes every run", flush=True)

    # Hold each enable at 0 in turn, and see which runs catch it
    for gate in gates:
        folder = os.path.join(arguments.work_dir, f"{gate['module']}.{gate['name']}")
        list_file = build_list(folder, gate)
        caught = []
        start = time.time()
        for plusargs in runs:
            name = plusargs.replace("+", "").replace(" ", ",")
            verdict = run_bench(simulator, bench["top"], list_file, plusargs, period_ns,
                                os.path.join(folder, name + ".log"))
            if verdict != "pass":
                caught.append(f"{name.split(',')[0].replace('test=', '')} ({verdict})")
        seconds = time.time() - start
        label = f"{gate['module']}.{gate['name']} enable ({gate['enable']}) held at 0"
        if caught:
            print(f"enable faults: {label}: caught by {len(caught)} of {len(runs)} runs: "
                  f"{', '.join(caught)} ({seconds:.1f} s)", flush=True)
        else:
            print(f"enable faults: {label}: MISSED by every run", flush=True)
            missed.append(label)

    if missed:
        fail(f"{len(missed)} of {len(gates)} enables held at 0 passed the bench")
    print(f"enable faults: {len(gates)} of {len(gates)} enables held at 0 caught", flush=True)
    print("ENABLE FAULTS PASS", flush=True)


if __name__ == "__main__":
    main()
