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
FLOORPLAN = os.path.join("build", TOP, "reports", "floorplan.txt")
# The voltage map gives its locations to 0.1 nm.
TOLERANCE_UM = 0.0005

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


# VOLTAGE MAPS
# Sign-off's map of a rail holds one node per instance terminal: a cell's at
# its supply pin, a partition's at the one node that takes its whole current.
def voltage_map(out, rail):
    stem = os.path.join(out, TOP, "ir", rail)
    try:
        with open(stem + ".log") as file:
            supply = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", file.read())
        with open(stem + ".voltage.csv", newline="") as file:
            reader = csv.DictReader(file)
            columns = reader.fieldnames or []
            rows = list(reader)
    except OSError as error:
        fail(f"{TOP} {rail}: the voltage map can't be read: {error}")
        return None
    try:
        volts = float(supply.group(1))
    except (AttributeError, ValueError):
        fail(f"{TOP} {rail}: {stem}.log gives no supply voltage")
        return None
    needed = ("Instance", "X location", "Y location", "Voltage")
    if any(name not in columns for name in needed):
        fail(f"{TOP} {rail}: {stem}.voltage.csv lacks one of the columns {', '.join(needed)}")
        return None
    nodes = []
    for number, row in enumerate(rows, start=2):
        try:
            nodes.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                          float(row["Voltage"])))
        except (TypeError, ValueError):
            fail(f"{TOP} {rail}: line {number} of {stem}.voltage.csv can't be parsed")
            return None
    if not nodes:
        fail(f"{TOP} {rail}: {stem}.voltage.csv holds no node")
        return None
    return volts, nodes


# PARTITION PINS
# The floorplan report places each partition instance, and the partition's
# abstract gives its supply pins.
def partition_instances(root):
    path = os.path.join(root, FLOORPLAN)
    instances = {}
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["partition"]:
                    if len(words) != 8:
                        fail(f"{path}: can't read '{line.strip()}'")
                        continue
                    name, master = words[1:3]
                    box = tuple(float(value) for value in words[3:7])
                    instances[name] = (master, box, words[7])
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read: {error}")
        return {}
    if not instances:
        fail(f"{path} places no partition")
    for level in PARTITIONS:
        if level not in [master for master, box, orient in instances.values()]:
            fail(f"{path} places no instance of {level}")
    for name, (master, box, orient) in instances.items():
        if master not in PARTITIONS:
            fail(f"{path}: {name} is a {master}, which is not a partition")
    return instances


def supply_pins(root, master):
    path = os.path.join(root, "build", master, "views", master + ".lef")
    size = None
    pins = {}
    pin = None
    try:
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if words[:1] == ["SIZE"] and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"] and len(words) > 1:
                    pin = words[1]
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[:1] == ["RECT"]:
                    pins.setdefault(pin, []).append(tuple(float(value) for value in words[-4:]))
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read: {error}")
        return None, {}
    if size is None:
        fail(f"{path} gives no size for {master}")
    return size, pins


# A rectangle of the abstract in the top's coordinates, for the placements
# that keep the outline upright.
def placed(rect, box, size, orient):
    x1, y1, x2, y2 = rect
    left, bottom = box[0], box[1]
    width, height = size
    if orient in ("R0", "N"):
        return left + x1, bottom + y1, left + x2, bottom + y2
    if orient in ("MX", "FS"):
        return left + x1, bottom + height - y2, left + x2, bottom + height - y1
    if orient in ("MY", "FN"):
        return left + width - x2, bottom + y1, left + width - x1, bottom + y2
    if orient in ("R180", "S"):
        return left + width - x2, bottom + height - y2, left + width - x1, bottom + height - y1
    return None


def pin_drops(root, maps, instances):
    abstracts = {master: supply_pins(root, master) for master in sorted({master for master, box, orient
                                                                       in instances.values()})}
    for rail, (level, nodes, nominal) in sorted(maps.items()):
        print(f"reads {rail}: the top grid's voltage at every node of {TOP}/ir/{rail}.voltage.csv "
              f"({len(nodes)} nodes) that lies on a partition's {rail} pin shapes, its abstract "
              f"placed as in {FLOORPLAN}; the map gives every node on M1, so layers are not compared")
    found = {}
    for name, (master, box, orient) in sorted(instances.items()):
        size, pins = abstracts[master]
        if size is None:
            continue
        for rail, (level, nodes, nominal) in sorted(maps.items()):
            rects = [placed(rect, box, size, orient) for rect in pins.get(rail, [])]
            if not rects:
                fail(f"{name}: the abstract of {master} has no {rail} pin shape")
                continue
            if None in rects:
                fail(f"{name}: orientation {orient} is not handled")
                continue
            on_pins = [node for node in nodes
                       if any(x1 - TOLERANCE_UM <= node[1] <= x2 + TOLERANCE_UM
                              and y1 - TOLERANCE_UM <= node[2] <= y2 + TOLERANCE_UM
                              for x1, y1, x2, y2 in rects)]
            if not on_pins:
                fail(f"{name} {rail}: no node of the voltage map lies on its {len(rects)} pin shapes")
                continue
            worst = max(on_pins, key=lambda node: abs(node[3] - level))
            drop = 100.0 * abs(worst[3] - level) / nominal
            found[name, rail] = drop
            own = ", the partition's own node, which takes its whole current" if worst[0] == name else ""
            count = "the only node" if len(on_pins) == 1 else f"worst of {len(on_pins)} nodes"
            figure(f"{name} {rail} top_drop_at_pins_pct",
                   f"{drop:.3f} at {worst[0]} ({worst[1]:.3f}, {worst[2]:.3f}){own}, {count} on its pins")
    return found


# TOP'S OWN CELLS
# At the top, sign-off puts each partition's whole current on one node at
# the partition's centre and reports the drop there. The top's share is
# taken over its own cells from the same voltage map instead, which leaves
# out the partitions' nodes by their instance names.
def own_drops(maps, instances):
    found = {}
    for rail, (level, nodes, nominal) in sorted(maps.items()):
        own = [node for node in nodes if node[0] not in instances]
        if not own:
            fail(f"{TOP} {rail}: the voltage map has no cell of the top")
            continue
        worst = max(own, key=lambda node: abs(node[3] - level))
        found[rail] = 100.0 * abs(worst[3] - level) / nominal
        figure(f"{TOP} {rail} own_cells_drop_pct",
               f"{found[rail]:.3f} at {worst[0]} ({worst[1]:.3f}, {worst[2]:.3f})")
        if found[rail] > SHARES_PCT[TOP]:
            fail(f"{TOP} {rail} drops {found[rail]:.3f}% at its own cells, more than {SHARES_PCT[TOP]:.0f}%")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.environ.get("SIGNOFF_OUT", "build/signoff"),
                        help="folder holding LEVEL/report.json for every level")
    parser.add_argument("--root", default=".",
                        help="folder that the reports' input paths, the floorplan and the views start from")
    arguments = parser.parse_args()

    levels = {}
    for level in PARTITIONS + (TOP,):
        rails = drops(level, arguments.out, arguments.root)
        if rails is None:
            continue
        levels[level] = rails
        for rail, drop in sorted(rails.items()):
            figure(f"{level} {rail} drop_pct", f"{drop:.3f} (share {SHARES_PCT[level]:.0f})")

    # Drops are in percent of the supply, for the ground rail too.
    maps = {}
    for rail in sorted(levels.get(TOP, {})):
        read = voltage_map(arguments.out, rail)
        if read:
            maps[rail] = read
    nominal = max([supply for supply, nodes in maps.values()], default=0.0)
    if maps and nominal <= 0.0:
        fail(f"{TOP}: no voltage map that was read has a supply above 0 V")
        maps = {}
    maps = {rail: (supply, nodes, nominal) for rail, (supply, nodes) in maps.items()}

    instances = partition_instances(arguments.root)
    if maps and instances:
        own_drops(maps, instances)
        at_pins = pin_drops(arguments.root, maps, instances)

        # RAILS
        # A partition's cells see the top grid's drop at its pins and their
        # own partition's drop beyond them.
        for name, (master, box, orient) in sorted(instances.items()):
            for rail in sorted(maps):
                if (name, rail) not in at_pins:
                    continue
                if rail not in levels.get(master, {}):
                    fail(f"{name} {rail}: {master} has no drop of {rail}")
                    continue
                total = at_pins[name, rail] + levels[master][rail]
                figure(f"{name} {rail} total_drop_pct",
                       f"{total:.3f} ({TOP} at pins {at_pins[name, rail]:.3f} + {master} {levels[master][rail]:.3f})")
                if total > RAIL_LIMIT_PCT:
                    fail(f"{rail} drops {total:.3f}% from the top's pins to the cells of {name}, "
                         f"more than {RAIL_LIMIT_PCT:.0f}%")

    if failures:
        print(f"IR CHECK FAIL ({len(failures)} problems)")
        return 1
    print("IR CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
