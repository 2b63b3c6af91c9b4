#!/usr/bin/env python3
"""Planted faults of the RESULT register, each of which the testbench must catch.

Each fault is a patch of the sources for patch -p1 (tests/faults/result_*.patch, paths as rtl/... and tb/...). For
each one this script copies the RTL, testbench and model (SOURCES/rtl and SOURCES/tb) into a folder of its own,
applies the fault there, writes a copy of the level's design description that names the faulty copy, and runs every
bench run of the level in the four-state simulator through scripts/bench_sim.tcl (SIMULATOR command).

A fault is caught only when the simulator step fails, no run's log holds BENCH PASS where the run failed, and at
least one run ends on the testbench's own BENCH FAIL line, so that a fault which only breaks compilation is not taken
for a catch. A fault that does not apply, a missing log, a time-out or a fault that every run passes fails the check.
"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("model_list")
    parser.add_argument("work_dir")
    parser.add_argument("design")
    parser.add_argument("sources", help="folder that holds rtl/ and tb/, as the design description names them")
    parser.add_argument("faults", nargs="+", help="fault patches")
    parser.add_argument("--timeout", type=int, default=600, help="seconds the runs of one fault may take")
    args = parser.parse_args()

    design_file = pathlib.Path(args.design)
    design = json.loads(design_file.read_text())
    prefix = "" if args.sources.rstrip("/") in ("", ".") else args.sources.rstrip("/") + "/"
    named = list(design["files"]) + list(design["bench"]["files"])
    outside = [name for name in named if not name.startswith(prefix)]
    if outside:
        print(f"result faults: {design_file} names files outside {prefix}: {', '.join(outside)}")
        print(f"RESULT FAULTS FAIL: {args.level}: bad design description")
        return 2
    for folder in ("rtl", "tb"):
        if not (pathlib.Path(prefix) / folder).is_dir():
            print(f"result faults: no {prefix}{folder}")
            print(f"RESULT FAULTS FAIL: {args.level}: no sources")
            return 2

    work = pathlib.Path(args.work_dir)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    runs = len(design["bench"]["plusargs"])
    failures = []
    for patch in args.faults:
        patch_path = pathlib.Path(patch)
        name = patch_path.name.removesuffix(".patch")
        fault_dir = work / name
        source = fault_dir / "src"
        for folder in ("rtl", "tb"):
            shutil.copytree(pathlib.Path(prefix or ".") / folder, source / folder)
        if not patch_path.is_file():
            failures.append(f"{name}: no patch {patch}")
            continue
        with patch_path.open() as stream:
            applied = subprocess.run(["patch", "-d", str(source), "-p1", "--batch", "--forward",
                                      "--no-backup-if-mismatch"], stdin=stream, capture_output=True, text=True)
        if applied.returncode != 0:
            failures.append(f"{name}: the patch does not apply: {applied.stdout.strip()[-300:]}")
            continue

        # The design description with the faulty copy in place of the sources
        faulty = json.loads(json.dumps(design))
        faulty["files"] = [str(source / name_[len(prefix):]) for name_ in design["files"]]
        faulty["bench"]["files"] = [str(source / name_[len(prefix):]) for name_ in design["bench"]["files"]]
        faulty_design = fault_dir / design_file.name
        faulty_design.write_text(json.dumps(faulty, indent=2) + "\n")

        runs_dir = fault_dir / "runs"
        command = ["tclsh", "scripts/bench_sim.tcl", args.level, args.model_list, str(runs_dir), str(faulty_design)]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            failures.append(f"{name}: still running after {args.timeout} s")
            continue
        (fault_dir / "bench_sim.out").write_text(result.stdout + result.stderr)
        failed_runs = [line.split()[3] for line in result.stdout.splitlines()
                       if line.startswith("bench sim: ") and " failed in " in line]
        passed_runs = [line for line in result.stdout.splitlines()
                       if line.startswith("bench sim: ") and " passed in " in line]
        if result.returncode == 0 or "BENCH SIM PASS" in result.stdout:
            failures.append(f"{name}: survived, all {runs} runs passed")
            continue
        if len(failed_runs) + len(passed_runs) != runs:
            failures.append(f"{name}: {len(failed_runs) + len(passed_runs)} of {runs} runs reported: "
                            f"{result.stdout.strip()[-300:]}")
            continue
        verdicts = []
        for run in failed_runs:
            log = runs_dir / f"{run}.log"
            if not log.is_file():
                failures.append(f"{name}: no log of run {run}")
                continue
            lines = log.read_text(errors="replace").splitlines()
            fails = [line for line in lines if line.startswith("BENCH FAIL")]
            if fails and "BENCH PASS" not in lines:
                verdicts.append((run, fails[0]))
        if not verdicts:
            failures.append(f"{name}: {len(failed_runs)} runs failed, none on the testbench's own BENCH FAIL line "
                            f"(compilation or simulator fault?)")
            continue
        run, line = verdicts[0]
        print(f"result faults: {args.level} {name} caught by {len(verdicts)} of {runs} runs; first, {run}: {line}")

    for failure in failures:
        print(f"result faults: {args.level} {failure}")
    count = len(args.faults)
    if failures:
        print(f"RESULT FAULTS FAIL: {args.level}: {len(failures)} of {count} faults not caught")
        return 1
    print(f"RESULT FAULTS PASS: {args.level}: {count} of {count} faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
