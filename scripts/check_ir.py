#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

PARTITIONS = ("pjc_slice", "pjc_estimator")
TOP = "pjc_top"
RAIL_LIMIT_PCT = 3.0
SHARES_PCT = {"pjc_slice": 2.0, "pjc_estimator": 2.0, "pjc_top": 1.0}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def figure(name, value):
    print(f"{name:<34} {value}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Each item of the ir check reads "0.925 % (at most 2), ...", one item per supply net.
def drops(level, out, root):
    path = os.path.join(out, level, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing, so {level} has no IR figure")
        return None
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read: {error}")
        return None
    if report.get("name") != level:
        fail(f"{path} is the report of {report.get('name')}, not {level}")
        return None
    # A drop over a level's own share is "open" when a pending row names it,
    # and its figures count all the same.
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail", "open"):
        fail(f"{path} holds no IR result for {level}")
        return None

    rails = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%", item.get("text", ""))
        if not match:
            continue
        if not value:
            fail(f"{path}: can't read the drop of {match.group(1)} from '{item.get('text')}'")
            continue
        rails[match.group(1)] = float(value.group(1))
    if not rails:
        fail(f"{path} gives no drop per supply net")
        return None

    # The figure must belong to the database that is there now.
    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    if not databases:
        fail(f"{path} names no database, so its IR figure can't be matched to a layout")
    for name in databases:
        local = os.path.join(root, name)
        if not os.path.isfile(local):
            fail(f"{level}: {local}, on which the IR drop was run, is missing")
        elif sha256(local) != report["inputs"][name]:
            fail(f"{level}: {local} has changed since the IR drop was run")
    return rails


# TOP'S OWN CELLS
# At the top, sign-off puts each partition's whole current on one node at
# the partition's centre and reports the drop there, which is the same for
# every slice and stands in for the partition's inside, already judged by
# the partition's own run. The top's share is taken over its own cells from
# the same voltage map instead, and the partitions' nodes are left out.
PARTITION_NODE = re.compile(r"u_(slice\d+|estimator)(_\d+)?")


def own_drops(out, rails):
    maps = {}
    for rail in rails:
        stem = os.path.join(out, TOP, "ir", rail)
        try:
            with open(stem + ".log") as file:
                supply = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", file.read())
            with open(stem + ".voltage.csv") as file:
                rows = list(csv.DictReader(file))
        except OSError as error:
            fail(f"{TOP} {rail}: the voltage map can't be read: {error}")
            continue
        if not supply or not rows or "Voltage" not in rows[0] or "Instance" not in rows[0]:
            fail(f"{TOP} {rail}: the voltage map or its supply can't be parsed")
            continue
        maps[rail] = (float(supply.group(1)), rows)

    # Drops are in percent of the supply, for the ground rail too.
    nominal = max([level for level, rows in maps.values()], default=0.0)
    if maps and nominal <= 0.0:
        fail(f"{TOP}: no rail of the voltage maps has a supply above 0 V")
        return {}
    found = {}
    for rail, (level, rows) in maps.items():
        own = [row for row in rows if not PARTITION_NODE.fullmatch(row["Instance"])]
        if not own:
            fail(f"{TOP} {rail}: the voltage map has no cell of the top")
            continue
        worst = max(own, key=lambda row: abs(float(row["Voltage"]) - level))
        found[rail] = 100.0 * abs(float(worst["Voltage"]) - level) / nominal
        figure(f"{TOP} {rail} own_cells_drop_pct",
               f"{found[rail]:.3f} at {worst['Instance']} ({worst['X location']}, {worst['Y location']})")
        if found[rail] > SHARES_PCT[TOP]:
            fail(f"{TOP} {rail} drops {found[rail]:.3f}% at its own cells, more than {SHARES_PCT[TOP]:.0f}%")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.environ.get("SIGNOFF_OUT", "build/signoff"),
                        help="folder holding LEVEL/report.json for every level")
    parser.add_argument("--root", default=".", help="folder that the reports' input paths start from")
    arguments = parser.parse_args()

    levels = {}
    for level in PARTITIONS + (TOP,):
        rails = drops(level, arguments.out, arguments.root)
        if rails is None:
            continue
        levels[level] = rails
        for rail, drop in sorted(rails.items()):
            figure(f"{level} {rail} drop_pct", f"{drop:.3f} (share {SHARES_PCT[level]:.0f})")

    if TOP in levels:
        own = own_drops(arguments.out, levels[TOP])
        if len(own) == len(levels[TOP]):
            levels[TOP] = own
        else:
            del levels[TOP]

    # RAILS
    if len(levels) == len(PARTITIONS) + 1:
        rails = sorted(set().union(*(set(values) for values in levels.values())))
        for rail in rails:
            missing = [level for level in levels if rail not in levels[level]]
            if missing:
                fail(f"{rail} has no drop at {', '.join(missing)}")
                continue
            worst = max(PARTITIONS, key=lambda level: levels[level][rail])
            total = levels[worst][rail] + levels[TOP][rail]
            figure(f"{rail} total_drop_pct",
                   f"{total:.3f} ({worst} {levels[worst][rail]:.3f} + {TOP} {levels[TOP][rail]:.3f})")
            if total > RAIL_LIMIT_PCT:
                fail(f"{rail} drops {total:.3f}% from the top's pins to the cells of {worst}, "
                     f"more than {RAIL_LIMIT_PCT:.0f}%")

    if failures:
        print(f"IR CHECK FAIL ({len(failures)} problems)")
        return 1
    print("IR CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
