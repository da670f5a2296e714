#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import sys

# OPEN leaves a level's pending rows open and is handed off with them listed.
# FAIL, ERROR and PARTIAL are never handed off.
HANDED_OFF = ("PASS", "OPEN")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def summary_lines(report):
    lines = [f"{report.get('name')} {report.get('verdict')} (signoff {report.get('version')})"]
    for name, check in report.get("checks", {}).items():
        status = check.get("status", "?")
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{status.upper():<5} {name:<12} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") not in ("pass", "n/a"):
                lines.append(f"      {item.get('status')} {item.get('name')}: {item.get('text')}")
                if item.get("pending"):
                    lines.append(f"      pending: {item.get('pending')}")
        for note in check.get("notes", []):
            lines.append(f"      note: {note}")
    if report.get("not_run"):
        lines.append("not run: " + ", ".join(report["not_run"]))
    figures = report.get("figures", {})
    for name in sorted(figures):
        lines.append(f"figure {name} {figures[name]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="copy a level's sign-off report beside its hand-off views")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", help="the name of the level's sign-off run, by default the level's")
    parser.add_argument("--report", required=True, help="the level's report.json")
    parser.add_argument("--gds", required=True, help="the GDS that is handed off")
    parser.add_argument("--odb", required=True, help="the database the views were written from")
    parser.add_argument("--out", required=True, help="the level's hand-off folder")
    options = parser.parse_args()

    try:
        with open(options.report) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{options.report} can't be read: {error}")
        sys.exit(1)
    run = options.run or options.level
    if report.get("name") != run:
        fail(f"{options.report} is the report of {report.get('name')}, not {run}")
    verdict = report.get("verdict")
    if verdict not in HANDED_OFF:
        fail(f"{options.report} says {verdict}, and only {' or '.join(HANDED_OFF)} is handed off")

    # The report must be the run on exactly these files, wherever they lay.
    hashes = set(report.get("inputs", {}).values())
    for kind, path in (("GDS", options.gds), ("database", options.odb)):
        if not os.path.isfile(path):
            fail(f"{kind} {path} is missing")
        elif sha256(path) not in hashes:
            fail(f"{kind} {path} is not the one that {options.report} judged (SHA-256 not among its inputs)")

    equiv = report.get("checks", {}).get("equiv")
    if not equiv:
        fail(f"{options.report} holds no equivalence result")
    elif equiv.get("status") != "pass":
        fail(f"equivalence is {equiv.get('status')} in {options.report}")
    if failures:
        print(f"HANDOFF REPORT FAIL {options.level}")
        sys.exit(1)

    # COPIES
    base = os.path.join(options.out, options.level)
    os.makedirs(options.out, exist_ok=True)
    shutil.copyfile(options.report, base + ".signoff.json")
    with open(base + ".signoff.txt", "w") as file:
        file.write("\n".join(summary_lines(report)) + "\n")
    with open(base + ".equiv.txt", "w") as file:
        file.write(f"{options.level} equivalence {equiv['status']}, final netlist against the synthesised one\n")
        for item in equiv.get("items", []):
            file.write(f"{item.get('status')} {item.get('name')}: {item.get('text')}\n")
        for note in equiv.get("notes", []):
            file.write(f"note: {note}\n")
    print(f"HANDOFF REPORT {options.level} {verdict}, equivalence pass")


main()
