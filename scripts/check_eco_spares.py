#!/usr/bin/env python3
"""Counts the spare cells that each change of the B-step ECO takes.

Reads the report that flow/bstep_eco.tcl writes (a line 'change NAME gates N'
followed by one indented line 'INSTANCE MASTER' for each spare) and fails
unless every change lists at least one gate, at most 30, each gate is a spare
cell (an instance named spare_*), no spare serves twice, and the count on
each change line equals the lines under it. Lines that start with '#'
are comments; any other line fails.
"""
import re
import sys

LIMIT = 30


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"SPARES CHECK FAIL: {error}")
        return 1
    problems = []
    changes = {}
    current = None
    seen = set()
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        head = re.fullmatch(r"change (\S+) gates (\d+)", line)
        gate = re.fullmatch(r"  (\S+) (\S+)", line)
        if head:
            current = head.group(1)
            if current in changes:
                problems.append(f"line {number}: change {current} listed twice")
            changes[current] = [int(head.group(2)), []]
        elif gate and current is not None:
            name = gate.group(1)
            if not name.startswith("spare_"):
                problems.append(f"line {number}: {name} is not a spare cell")
            if name in seen:
                problems.append(f"line {number}: {name} serves twice")
            seen.add(name)
            changes[current][1].append(name)
        else:
            problems.append(f"line {number}: not understood: {line!r}")
    if not changes:
        problems.append("no change listed")
    for change, (count, gates) in changes.items():
        if count != len(gates):
            problems.append(f"change {change}: says {count} gates, lists {len(gates)}")
        if not gates:
            problems.append(f"change {change}: no gate")
        if len(gates) > LIMIT:
            problems.append(f"change {change}: {len(gates)} gates, more than {LIMIT}")
        print(f"change {change}: {len(gates)} spare gates (at most {LIMIT})")
    for problem in problems:
        print(f"FAIL {problem}")
    print("SPARES CHECK " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_eco_spares.py REPORT")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
