#!/usr/bin/env python3
"""Each testbench run's use of its watchdog bounds, at the periods of every level.

Reads the WATCHDOG line that each run prints before BENCH PASS, from the logs that make bench-sim writes (one
folder a level, one log a run), and prints the table of core cycles, pclk cycles and time used against their
bounds. Fails when a level's folder, a run's log or its WATCHDOG line is missing, when a line does not parse,
when a run did not pass, or when any use is over the limit (80% of its bound). With --rst it also writes the
table as reStructuredText.
"""

import argparse
import pathlib
import re
import sys

LINE = re.compile(
    r"^WATCHDOG test (?P<test>\w+): core cycles (?P<core>\d+) of (?P<core_bound>\d+) \([\d.]+%\), "
    r"pclk cycles (?P<pclk>\d+) of (?P<pclk_bound>\d+) \([\d.]+%\), "
    r"time (?P<time>[\d.]+) of (?P<time_bound>[\d.]+) ns \([\d.]+%\)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log_root", help="the folder that holds one folder of run logs for each level")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--limit", type=float, default=80.0, help="highest use of any bound, in percent")
    parser.add_argument("--rst", help="write the table here as reStructuredText")
    args = parser.parse_args()

    problems = []
    rows = []
    for level in args.levels:
        folder = pathlib.Path(args.log_root) / level
        logs = sorted(folder.glob("*.log"))
        if not logs:
            problems.append(f"{level}: no run logs in {folder}")
            continue
        for log in logs:
            text = log.read_text(errors="replace").splitlines()
            found = [line for line in text if line.startswith("WATCHDOG")]
            if "BENCH PASS" not in text:
                problems.append(f"{level} {log.name}: the run did not pass")
            if len(found) != 1:
                problems.append(f"{level} {log.name}: {len(found)} WATCHDOG lines, expected 1")
                continue
            match = LINE.match(found[0])
            if not match:
                problems.append(f"{level} {log.name}: cannot parse '{found[0]}'")
                continue
            values = {key: float(value) for key, value in match.groupdict().items() if key != "test"}
            uses = {kind: 100.0 * values[kind] / values[kind + "_bound"] for kind in ("core", "pclk", "time")}
            rows.append((level, match["test"], values, uses))
            for kind, use in uses.items():
                if use > args.limit:
                    problems.append(f"{level} {match['test']}: {kind} use {use:.1f}% of its bound, over {args.limit}%")

    header = f"{'level':10} {'test':11} {'core cycles':>18} {'pclk cycles':>16} {'time ns':>26}"
    print(header)
    for level, test, values, uses in rows:
        print(f"{level:10} {test:11} {int(values['core']):6} of {int(values['core_bound']):5} {uses['core']:4.1f}%"
              f" {int(values['pclk']):5} of {int(values['pclk_bound']):4} {uses['pclk']:4.1f}%"
              f" {values['time']:9.1f} of {values['time_bound']:9.1f} {uses['time']:4.1f}%")
    if args.rst:
        lines = [".. list-table::", "   :header-rows: 1", "",
                 "   * - Level", "     - Run", "     - Core cycles", "     - pclk cycles", "     - Time (ns)"]
        for level, test, values, uses in rows:
            lines += [f"   * - {level}", f"     - {test}",
                      f"     - {int(values['core'])} of {int(values['core_bound'])} ({uses['core']:.1f}%)",
                      f"     - {int(values['pclk'])} of {int(values['pclk_bound'])} ({uses['pclk']:.1f}%)",
                      f"     - {values['time']:.1f} of {values['time_bound']:.1f} ({uses['time']:.1f}%)"]
        pathlib.Path(args.rst).write_text("\n".join(lines) + "\n")
    for problem in problems:
        print(f"bench bounds: {problem}")
    if problems:
        print(f"BENCH BOUNDS FAIL: {len(problems)} problems")
        return 1
    worst = max(max(uses.values()) for _, _, _, uses in rows)
    print(f"BENCH BOUNDS PASS: {len(rows)} runs on {len(args.levels)} levels, highest use {worst:.1f}% of a bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
