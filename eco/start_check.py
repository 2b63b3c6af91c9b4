#!/usr/bin/env python3
"""Start check of an ECO level."""

import hashlib
import pathlib
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 5:
        print("usage: start_check.py SUMS_FILE BASE_LEVEL OUT_FILE KIND=FILE...")
        return 2
    sums_file, base, out_file = sys.argv[1:4]
    files = dict(argument.split("=", 1) for argument in sys.argv[4:])

    # Read the recorded sums of the base level
    recorded = {}
    for line in pathlib.Path(sums_file).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        level, kind, value = line.split()
        if level == base:
            recorded[kind] = value
    if not recorded:
        print(f"eco start: {sums_file} holds no sums of {base}")
        return 1

    # Compare each recorded file, and sum the others for the record
    failures = 0
    lines = [f"# SHA-256 sums of the start of the ECO on {base}, written by eco/start_check.py"]
    for kind, path in files.items():
        if not pathlib.Path(path).is_file():
            print(f"eco start: {kind} {path} is missing")
            failures += 1
            continue
        value = sha256(path)
        if kind in recorded:
            verdict = "equals" if value == recorded[kind] else "DIFFERS from"
            if value != recorded[kind]:
                failures += 1
            print(f"eco start: {base} {kind} {path} {verdict} release 1.2.1 ({value[:16]})")
        else:
            print(f"eco start: {base} {kind} {path} recorded ({value[:16]}), with no sum to compare")
        lines.append(f"{value}  {kind}  {path}")
    for kind in recorded:
        if kind not in files:
            print(f"eco start: no {kind} file given to compare")
            failures += 1
    if failures:
        print(f"eco start: FAIL, {failures} files differ or are missing, so the patch is not made")
        return 1
    pathlib.Path(out_file).write_text("\n".join(lines) + "\n")
    print(f"eco start: PASS, {base} equals release 1.2.1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
