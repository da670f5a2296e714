#!/usr/bin/env python3
import hashlib
import re
import sys

USAGE = """usage: eco_wires.py compare BEFORE.def AFTER.def SKIPPED REPORT
       eco_wires.py near DEF MARGIN X1 Y1 X2 Y2 [X1 Y1 X2 Y2 ...]"""


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def read_nets(path):
    nets = {}
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                break
        else:
            fail(f"{path}: no NETS section")
        entry = []
        for line in file:
            if line.startswith("END NETS"):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(" ".join(entry).split())
                match = re.match(r"- (\S+)", text)
                if not match:
                    fail(f"{path}: unreadable net entry: {text[:80]}")
                nets[match.group(1)] = text
                entry = []
        else:
            fail(f"{path}: NETS section does not end")
    return nets


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()[:16]


def routed(text):
    return " + ROUTED " in text or " + FIXED " in text


# Each net that SKIPPED does not name keeps its DEF entry, connections and
# wiring, word for word.
def compare(before_path, after_path, skipped_path, report_path):
    before = read_nets(before_path)
    after = read_nets(after_path)
    with open(skipped_path) as file:
        skipped = set(file.read().split())
    lines = []
    compared = with_wires = differ = 0
    for name in sorted(before):
        if name in skipped:
            continue
        compared += 1
        with_wires += routed(before[name])
        old = digest(before[name])
        new = digest(after[name]) if name in after else "missing"
        mark = ""
        if new != old:
            differ += 1
            mark = " differs"
        lines.append(f"{name} {old} {new}{mark}")
    summary = (f"untouched signal nets compared {compared}, with wires {with_wires}, "
               f"differ {differ}; routed or changed and left out {len(skipped)}")
    with open(report_path, "w") as file:
        file.write(summary + "\n")
        file.write("net before after\n")
        file.write("\n".join(lines) + "\n")
    if not compared:
        fail(f"{before_path}: no net to compare")
    print(summary)
    for line in lines:
        if line.endswith(" differs"):
            print(line)
    return 1 if differ else 0


def points(text):
    """Points of each wiring path: every path starts at ROUTED or NEW."""
    for path in re.split(r" (?:\+ ROUTED|\+ FIXED|NEW) ", text)[1:]:
        x = y = None
        found = []
        for match in re.finditer(r"(RECT )?\( (\S+) (\S+)(?: (\S+))?(?: (\S+))? \)", path):
            if match.group(1):
                if x is not None:
                    found.append((x + int(match.group(2)), y + int(match.group(3))))
                    found.append((x + int(match.group(4)), y + int(match.group(5))))
                continue
            x = x if match.group(2) == "*" else int(match.group(2))
            y = y if match.group(3) == "*" else int(match.group(3))
            found.append((x, y))
        yield found


def near(def_path, margin, coordinates):
    boxes = []
    for index in range(0, len(coordinates), 4):
        x1, y1, x2, y2 = coordinates[index:index + 4]
        boxes.append((min(x1, x2) - margin, min(y1, y2) - margin,
                      max(x1, x2) + margin, max(y1, y2) + margin))
    for name, text in read_nets(def_path).items():
        if not routed(text):
            continue
        hit = False
        for found in points(text):
            xs = [point[0] for point in found]
            ys = [point[1] for point in found]
            if not xs:
                continue
            for box in boxes:
                if min(xs) <= box[2] and max(xs) >= box[0] and min(ys) <= box[3] and max(ys) >= box[1]:
                    hit = True
                    break
            if hit:
                break
        if hit:
            print(name)
    return 0


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "compare":
        return compare(*sys.argv[2:])
    if len(sys.argv) >= 8 and sys.argv[1] == "near" and (len(sys.argv) - 4) % 4 == 0:
        return near(sys.argv[2], int(sys.argv[3]), [int(value) for value in sys.argv[4:]])
    fail(USAGE)


if __name__ == "__main__":
    sys.exit(main())
