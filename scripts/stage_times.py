#!/usr/bin/env python3
import argparse
import os
import re
import sys


def fail(message):
    print(f"stage_times: {message}", file=sys.stderr)
    sys.exit(2)


def stage_rows(build, start):
    rows = []
    for level in sorted(os.listdir(build)):
        reports = os.path.join(build, level, "reports")
        if not os.path.isdir(reports):
            continue
        for name in sorted(os.listdir(reports)):
            if not name.endswith("_runtime.txt"):
                continue
            path = os.path.join(reports, name)
            with open(path) as file:
                text = file.read().strip()
            match = re.fullmatch(r"(\S+) (\d+) s, exit (\d+)", text)
            if not match:
                fail(f"{path}: unreadable line: {text!r}")
            stage, seconds, status = match.group(1), int(match.group(2)), int(match.group(3))
            end = os.path.getmtime(path)
            rows.append((end - seconds - start, end - start, level, stage, seconds, status))
    return rows


def signoff_rows(folder, start):
    rows = []
    if not os.path.isdir(folder):
        return rows
    for name in sorted(os.listdir(folder)):
        times = []
        for root, _, files in os.walk(os.path.join(folder, name)):
            times += [os.path.getmtime(os.path.join(root, file)) for file in files]
        if not times:
            fail(f"{folder}/{name}: empty sign-off folder")
        first, last = min(times), max(times)
        rows.append((first - start, last - start, name, "sign-off run", round(last - first), 0))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder")
    parser.add_argument("--start", type=float, required=True, help="start of the call, seconds since the epoch")
    parser.add_argument("--signoff", help="folder of the sign-off runs")
    arguments = parser.parse_args()
    rows = stage_rows(arguments.build, arguments.start)
    bstep = os.path.join(arguments.build, "bstep")
    if os.path.isdir(bstep):
        rows += [(a, b, f"b/{level}", stage, s, x) for a, b, level, stage, s, x in stage_rows(bstep, arguments.start)]
    if arguments.signoff:
        rows += signoff_rows(arguments.signoff, arguments.start)
    if not rows:
        fail(f"{arguments.build}: no runtime files")
    print(f"{'start':>7} {'end':>7}  {'level':<16} {'stage':<14} {'seconds':>8}  exit")
    for begin, end, level, stage, seconds, status in sorted(rows):
        print(f"{begin / 60:7.1f} {end / 60:7.1f}  {level:<16} {stage:<14} {seconds:8d}  {status}")


if __name__ == "__main__":
    main()
