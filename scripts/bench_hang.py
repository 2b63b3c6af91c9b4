#!/usr/bin/env python3
"""Hung testbench runs, each of which must be stopped by the watchdog that its pacing names.

Runs the testbench in the four-state simulator (through scripts/bench_sim.tcl and the SIMULATOR command), with
tests/bench/hang.sv bound in, at the periods of one level's design description. Each case hangs one run and names
the BENCH FAIL text that it must end on:

  blocks in workload   no block ever ends, so the run waits on traffic: the core-cycle bound
  ready in workload    apb_ready held low: the run's pclk-cycle bound (180) comes before the transfer's own limit
  ready in registers   apb_ready held low: the transfer's limit of 200 pclk cycles comes before the run's bound
  pclk in workload     pclk stopped in the first access phase: neither count moves, and the time bound stops it

A case passes only when the simulator exits non-zero, the log shows the hang taking effect, holds no BENCH PASS,
and its first BENCH FAIL line holds the expected text. Anything else, a time-out included, fails the check.
"""

import argparse
import json
import os
import pathlib
import subprocess
import sys

CASES = [
    ("blocks", "workload", "core cycles of traffic"),
    ("ready", "workload", "pclk cycles of APB transfers"),
    ("ready", "registers", "never ended"),
    ("pclk", "workload", "the time of"),
]


def pclk_of(design, test):
    """The pclk period of the design's bench run of one test."""
    periods = []
    for run in design["bench"]["plusargs"]:
        words = run.split()
        if f"+test={test}" not in words:
            continue
        periods += [word.split("=", 1)[1] for word in words if word.startswith("+pclk_ns=")]
    if len(periods) != 1:
        raise SystemExit(f"bench hang: expected one pclk_ns for the run of {test}, found {periods}")
    return periods[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("model_list")
    parser.add_argument("work_dir")
    parser.add_argument("design")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a case may take")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    period_ns = design["clocks"][0]["period_ns"]
    work = pathlib.Path(args.work_dir)
    failures = []
    for mode, test, expected in CASES:
        case = f"{test}_{mode}"
        pclk_ns = pclk_of(design, test)
        plusargs = f"+test={test} +pclk_ns={pclk_ns} +hang={mode}"
        case_dir = work / case
        env = dict(os.environ, BENCH_RUNS=plusargs, BENCH_EXTRA_FILES="tests/bench/hang.sv")
        command = ["tclsh", "scripts/bench_sim.tcl", args.level, args.model_list, str(case_dir), args.design]
        try:
            result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            failures.append(f"{case}: still running after {args.timeout} s")
            continue
        log_file = case_dir / (plusargs.replace("+", "").replace(" ", ",") + ".log")
        if not log_file.is_file():
            failures.append(f"{case}: no log {log_file} (exit {result.returncode}): {result.stdout.strip()[-300:]}")
            continue
        lines = log_file.read_text(errors="replace").splitlines()
        fails = [line for line in lines if line.startswith("BENCH FAIL")]
        if result.returncode == 0 or "BENCH SIM PASS" in result.stdout:
            failures.append(f"{case}: the run passed")
        elif f"hang: mode {mode}" not in lines:
            failures.append(f"{case}: the hang did not take effect")
        elif "BENCH PASS" in lines:
            failures.append(f"{case}: the log holds BENCH PASS")
        elif not fails:
            failures.append(f"{case}: no BENCH FAIL line")
        elif expected not in fails[0]:
            failures.append(f"{case}: stopped on '{fails[0]}', expected a line with '{expected}'")
        else:
            print(f"bench hang: {args.level} (clk {period_ns} ns, pclk {pclk_ns} ns) {mode} in {test}: {fails[0]}")
    for failure in failures:
        print(f"bench hang: {args.level}: {failure}")
    if failures:
        print(f"BENCH HANG FAIL: {args.level}: {len(failures)} of {len(CASES)} cases")
        return 1
    print(f"BENCH HANG PASS: {args.level}: {len(CASES)} of {len(CASES)} hung runs stopped by their watchdog")
    return 0


if __name__ == "__main__":
    sys.exit(main())
