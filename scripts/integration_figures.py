#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOP = "pjc_top"
PARTITIONS = ("pjc_slice", "pjc_estimator")
CORNERS = ("ss", "tt", "ff")
RAIL_LIMIT_PCT = 3

# Port rows of the notes: edge, ports by name prefix (none takes the rest of the edge).
PORT_GROUPS = (
    ("west", ("in_",)),
    ("east", ("out_",)),
    ("north", ("cfg_",)),
    ("north", ("tr_",)),
    ("north", ("rst_n",)),
    ("south", None),
)

NUMBER = r"[-+]?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?"

# Tool banners and warnings that OpenROAD puts ahead of a check's own lines.
TOOL_NOISE = re.compile(r"^(OpenROAD |Features included|This program is licensed|Components of this program"
                        r"|\[INFO |\[WARNING |note: )")


class FigureError(Exception):
    pass


def stop(message):
    raise FigureError(message)


def text_of(path):
    if not path.is_file():
        stop(f"{path} is missing")
    return path.read_text()


def lines_of(path):
    return [line.rstrip("\n") for line in text_of(path).splitlines()]


def report_of(build, run):
    path = build / "signoff" / run / "report.json"
    try:
        report = json.loads(text_of(path))
    except ValueError as error:
        stop(f"{path} can't be read: {error}")
    if report.get("name") != run:
        stop(f"{path} is the report of {report.get('name')}, not {run}")
    report["path"] = path
    return report


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        stop(f"{report['path']} gives no figure {name}")
    return float(value)


def item(report, check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    stop(f"{report['path']} has no item {check}: {name}")


def signed(value, digits=1):
    return f"{value:+.{digits}f}"


def words(items):
    items = list(items)
    if len(items) < 2:
        return "".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def literal(text):
    return f"``{text}``"


# RST OUTPUT
def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        if len(row) != len(header):
            stop(f"table '{caption}': a row has {len(row)} cells, not {len(header)}")
        for index, cell in enumerate(row):
            if not str(cell).strip():
                stop(f"table '{caption}': an empty cell in row {row}")
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines + [""]


def block(name, lines):
    return [f".. figures {name} start", ""] + lines + [f".. figures {name} end", ""]


# FLOORPLAN
def partition_instances(build):
    path = build / TOP / "reports" / "floorplan.txt"
    instances = {}
    for line in lines_of(path):
        fields = line.split()
        if fields[:1] == ["partition"]:
            if len(fields) != 8 or fields[2] not in PARTITIONS:
                stop(f"{path}: can't read '{line}'")
            instances[fields[1]] = fields[2]
    if not instances:
        stop(f"{path} places no partition")
    return instances


def order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# PORTS
def def_pins(path):
    text = text_of(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        stop(f"{path} lacks its UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    if (x0, y0) != (0, 0):
        stop(f"{path}: the die does not start at the origin")

    pins = []
    records = [record.strip() for record in section.group(2).split(";") if record.strip()]
    if len(records) != int(section.group(1)):
        stop(f"{path}: PINS {section.group(1)} but {len(records)} pin records")
    for record in records:
        name = re.match(r"- (\S+) ", record)
        use = re.search(r"\+ USE (\w+)", record)
        if not name or not use:
            stop(f"{path}: can't read the pin record '{record[:80]}'")
        if use.group(1) in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", record)
        if len(layers) != 1 or len(places) != 1 or places[0][2] != "N":
            stop(f"{path}: pin {name.group(1)} is not one shape placed north")
        layer, *box = layers[0]
        x, y = int(places[0][0]), int(places[0][1])
        left, bottom, right, top = x + int(box[0]), y + int(box[1]), x + int(box[2]), y + int(box[3])
        if left == 0:
            edge, position = "west", y
        elif right == x1:
            edge, position = "east", y
        elif bottom == 0:
            edge, position = "south", x
        elif top == y1:
            edge, position = "north", x
        else:
            stop(f"{path}: pin {name.group(1)} is on no die edge")
        pins.append({"name": name.group(1), "layer": layer, "edge": edge, "position": position / scale,
                     "size": f"{(right - left) / scale:.3f} by {(top - bottom) / scale:.3f}"})
    return pins


def port_names(pins):
    buses = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        buses.setdefault(base, []).append((index, pin["position"]))
    names = []
    for base, bits in buses.items():
        indices = sorted(index for index, position in bits)
        if indices == [None]:
            label = base
        elif None in indices or indices != list(range(indices[0], indices[-1] + 1)):
            stop(f"port {base} has bits that form no range")
        else:
            label = f"{base}[{indices[-1]}:{indices[0]}]"
        names.append((min(position for index, position in bits), label))
    return [label for position, label in sorted(names)]


def ports(build, run):
    path = build / TOP / "11_final.def"
    pins = def_pins(path)
    rows = []
    taken = set()
    for edge, prefixes in PORT_GROUPS:
        group = [pin for pin in pins if pin["name"] not in taken and pin["edge"] == edge
                 and (prefixes is None or pin["name"].startswith(prefixes))]
        if not group:
            stop(f"{path}: no port on the {edge} edge for {prefixes or 'the rest'}")
        taken.update(pin["name"] for pin in group)
        axis = "y" if edge in ("west", "east") else "x"
        low = min(pin["position"] for pin in group)
        high = max(pin["position"] for pin in group)
        position = f"{axis} {low:.2f} to {high:.2f}"
        clock = [pin for pin in group if pin["name"] == "clk"]
        if clock:
            position += f", ``clk`` at {clock[0]['position']:.2f}"
        rows.append([edge, ", ".join(sorted({pin["layer"] for pin in group})),
                     ", ".join(sorted({pin["size"] for pin in group})),
                     ", ".join(literal(name) for name in port_names(group)), position])
    stray = [pin["name"] for pin in pins if pin["name"] not in taken]
    if stray:
        stop(f"{path}: ports in no row of the table: {', '.join(stray[:10])}")
    return table(f"Ports, {run}", ["Edge", "Layer", "Pin (um)", "Ports", "Position (um)"], rows)


# CLOCK
def port_reference(build):
    path = build / TOP / "reports" / "final_port_reference.txt"
    means = {}
    for line in lines_of(path):
        if not line.strip():
            continue
        match = re.fullmatch(rf"(ss|tt|ff) reference (\S+) arrival ({NUMBER}) mean ({NUMBER}) offset ({NUMBER}) ps",
                             line.strip())
        if not match:
            stop(f"{path}: can't read '{line}'")
        means[match.group(1)] = float(match.group(4))
    for corner in ("ss", "ff"):
        if corner not in means:
            stop(f"{path} gives no mean arrival at {corner.upper()}")
    return means


def clock_check(build, corner):
    path = build / TOP / "reports" / f"check_clock_{corner}.txt"
    found = {"boundaries": {}}
    for line in lines_of(path):
        if not line.strip() or TOOL_NOISE.match(line):
            continue
        fields = line.split()
        boundary = re.fullmatch(rf"boundary (\S+)\s+pin ({NUMBER}) \+ inside ({NUMBER}) = ({NUMBER}) ps, "
                                rf"({NUMBER}) ps off the mean", line.strip())
        offsets = re.fullmatch(rf"port_register_offset_ps\s+({NUMBER}) to ({NUMBER})", line.strip())
        if boundary:
            found["boundaries"][boundary.group(1)] = float(boundary.group(5))
        elif offsets:
            found["port"] = (float(offsets.group(1)), float(offsets.group(2)))
        elif line.startswith(("CLOCK CHECK PASS", "CLOCK CHECK FAIL")):
            found["verdict"] = line.strip()
        elif fields[0] in ("level", "corner", "database", "parasitics") and len(fields) >= 2:
            found[fields[0]] = fields[1]
        elif re.fullmatch(rf"[a-z_]+\s+{NUMBER}", line.strip()):
            found[fields[0]] = float(fields[1])
        elif line.startswith(("FAIL ", "ERROR ")):
            stop(f"{path}: {line}")
        else:
            stop(f"{path}: can't read '{line}'")
    if found.get("verdict") != "CLOCK CHECK PASS":
        stop(f"{path} does not end with CLOCK CHECK PASS")
    if found.get("level") != TOP or found.get("corner") != corner:
        stop(f"{path} is not the clock check of {TOP} at {corner.upper()}")
    if "port" not in found or not found["boundaries"]:
        stop(f"{path} gives no port register or partition boundary offsets")
    return found


def clock(build, run, top_report, instances):
    means = port_reference(build)
    tt = top_report.get("figures", {}).get("clock_arrival_clk_func_TT_ns")
    checks = {corner: clock_check(build, corner) for corner in ("ss", "ff")}
    for corner, check in checks.items():
        missing = set(instances) - set(check["boundaries"])
        if missing:
            stop(f"the clock check at {corner.upper()} has no boundary of {', '.join(sorted(missing))}")

    def span(low, high):
        return f"{signed(low)} to {signed(high)}"

    mean_row = ["Mean insertion delay from ``clk`` (ps)", f"{means['ss']:.1f}",
                f"{1000 * figure(top_report, 'clock_arrival_clk_func_TT_ns'):.1f}" if tt is not None else "not run",
                f"{means['ff']:.1f}"]
    port_row = ["Port registers against the mean (ps)", span(*checks["ss"]["port"]), "not run",
                span(*checks["ff"]["port"])]
    boundary_row = ["Partition boundaries against the mean (ps)"]
    for corner in ("ss", "tt", "ff"):
        if corner == "tt":
            boundary_row.append("not run")
            continue
        offsets = checks[corner]["boundaries"].values()
        boundary_row.append(span(min(offsets), max(offsets)))
    lines = table(f"Clock at the registers, {run}", ["Figure", "SS", "TT", "FF"],
                  [mean_row, port_row, boundary_row])

    skew = 1000 * figure(top_report, "clock_skew_ns")
    slew = figure(top_report, "clock_slew_ps")
    slew_items = [entry["name"] for entry in top_report["checks"].get("clocks", {}).get("items", [])
                  if entry.get("name", "").startswith("slew/")]
    slew_corners = sorted({name.rsplit("/", 1)[1] for name in slew_items})
    if not slew_corners:
        stop(f"{top_report['path']} has no clock slew item")
    lines += table(f"Clock tree of ``{TOP}`` in sign-off, {run}", ["Figure", "Value"], [
        ["Skew over the top's own registers, largest of every mode and corner (ps)", f"{skew:.1f}"],
        [f"Clock slew at the registers, {' and '.join(slew_corners)} (ps)", f"{slew:.1f}"],
    ])
    return lines, means


# SCAN CHAINS
def chain_file(build, level):
    path = build / level / "reports" / "chains_final.txt"
    chains = {}
    for number, line in enumerate(lines_of(path), start=1):
        if number == 1:
            if line.split() != ["#", "chain", "position", "instance", "inverts"]:
                stop(f"{path}: unexpected header '{line}'")
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
            stop(f"{path}: can't read line {number} '{line}'")
        flops = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(flops):
            stop(f"{path}: line {number} is out of order in chain {fields[0]}")
        flops.append((fields[2], int(fields[3])))
    if not chains:
        stop(f"{path} holds no chain")
    return chains


def stages(build):
    path = build / TOP / "reports" / "stitch.txt"
    links = {}
    for line in lines_of(path):
        if " stage " not in line:
            continue
        match = re.fullmatch(r"chain (\d+) stage (\S+) from (\S+) to (\S+) inverts ([01])", line.strip())
        if not match:
            stop(f"{path}: can't read '{line}'")
        ends = match.group(3), match.group(4)
        partition = [re.fullmatch(r"(u_\w+)/scan_(?:in|out)\[(\d+)\]", end) for end in ends]
        partition = [found for found in partition if found]
        if len(partition) != 1:
            stop(f"{path}: '{line}' links no partition chain")
        key = (partition[0].group(1), int(partition[0].group(2)))
        if links.setdefault(int(match.group(1)), key) != key:
            stop(f"{path}: chain {match.group(1)} passes two partition chains")
    if not links:
        stop(f"{path} links no partition chain")
    return links


def shift_results(build):
    path = build / "verify" / "scan" / TOP / "run.log"
    results = {}
    verdict = None
    for line in lines_of(path):
        match = re.fullmatch(r"chain (\d+): (\d+) flops, (inverting|not inverting), (\d+) of (\d+) bits wrong",
                             line.strip())
        if match:
            results[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverting",
                                            int(match.group(4)))
        elif line.strip() in ("SCAN PASS", "SCAN FAIL"):
            verdict = line.strip()
    if not results or verdict is None:
        stop(f"{path} gives no chain results or verdict")
    return results, verdict, path


def chain_label(chains, step):
    first, last = chains[0], chains[-1]
    if step:
        return f"``{first}+{step}s`` to ``{last}+{step}s``"
    return f"{first} to {last}" if len(chains) > 1 else f"{first}"


def inverting(chains, inverts, step):
    invert = [chain for chain in chains if inverts[chain]]
    name = (lambda chain: f"``{chain}+{step}s``") if step else str
    if not invert:
        return "none"
    if len(invert) == len(chains):
        return "all"
    if len(chains) - len(invert) == 1 and len(chains) > 2:
        return "all but " + name(next(chain for chain in chains if not inverts[chain]))
    return words(name(chain) for chain in invert)


def scan(build, run, instances):
    top = chain_file(build, TOP)
    own = {level: chain_file(build, level) for level in PARTITIONS}
    links = stages(build)

    flops, inverts, owner = {}, {}, {}
    for chain, entries in top.items():
        parity = sum(invert for name, invert in entries)
        count = len(entries)
        if chain in links:
            instance, inner = links[chain]
            master = instances.get(instance)
            if master is None or inner not in own[master]:
                stop(f"top chain {chain} passes {instance} chain {inner}, which is not in the floorplan or chains")
            count += len(own[master][inner])
            parity += sum(invert for name, invert in own[master][inner])
            owner[chain] = (instance, len(entries))
        else:
            owner[chain] = (TOP, 0)
        flops[chain], inverts[chain] = count, parity % 2 == 1

    # A partition chain is entered and left through flops of the top.
    results, verdict, log = shift_results(build)
    if sorted(results) != sorted(flops):
        stop(f"{log} covers chains {sorted(results)}, the chain files {sorted(flops)}")
    for chain, (count, invert, wrong) in results.items():
        if (count, invert) != (flops[chain], inverts[chain]):
            stop(f"chain {chain}: {count} flops and inverting {invert} in {log}, "
                 f"{flops[chain]} and {inverts[chain]} in the chain files")

    groups = {}
    for chain in sorted(flops):
        groups.setdefault(owner[chain][0], []).append(chain)
    rows = []

    def extra(instance):
        counts = {owner[chain][1] for chain in groups[instance]}
        if counts == {2}:
            return ", with one top flop at each end"
        return f", with {words(str(count) for count in sorted(counts))} top flops"

    rows.append([chain_label(groups[TOP], 0), "the top's own",
                 ", ".join(str(flops[chain]) for chain in groups[TOP]), inverting(groups[TOP], inverts, 0)])
    for master in ("pjc_estimator", "pjc_slice"):
        members = sorted((name for name in groups if instances.get(name) == master), key=order)
        if not members:
            stop(f"no chain passes a {master}")
        what = "the estimator's" if master == "pjc_estimator" else "slice ``s``"
        step = len(groups[members[0]])
        pattern = [[chain - groups[members[0]][0] - index * step for chain in groups[name]]
                   for index, name in enumerate(members)]
        alike = all(entry == pattern[0] for entry in pattern) and all(
            [flops[chain] for chain in groups[name]] == [flops[chain] for chain in groups[members[0]]]
            and [inverts[chain] for chain in groups[name]] == [inverts[chain] for chain in groups[members[0]]]
            for name in members)
        if len(members) > 1 and alike:
            chains = groups[members[0]]
            rows.append([chain_label(chains, step), what + extra(members[0]),
                         ", ".join(str(flops[chain]) for chain in chains), inverting(chains, inverts, step)])
            continue
        for name in members:
            chains = groups[name]
            label = what if len(members) == 1 else f"``{name}``"
            rows.append([chain_label(chains, 0), label + extra(name),
                         ", ".join(str(flops[chain]) for chain in chains), inverting(chains, inverts, 0)])

    lines = table(f"Scan chains, {run}", ["Chains", "Registers", "Flops", "Inverting"], rows)
    wrong = sum(entry[2] for entry in results.values())
    lines += [f"The {len(flops)} chains hold {sum(flops.values()):,} flops, and the longest has "
              f"{max(flops.values())}. In {run}, the shift through the final netlists of all three levels "
              f"(``scripts/scan_shift.sh``) found {wrong} bits wrong and reported {verdict}.", ""]
    return lines


# POWER
def power_text(report):
    text = item(report, "power", "total")
    match = re.fullmatch(rf"({NUMBER}) mW on the run (\S+), mode (\S+), corner (\S+)", text)
    if not match:
        stop(f"{report['path']}: can't read the power item '{text}'")
    return match.group(2), match.group(3), match.group(4)


def power(build, run, reports, instances):
    slices = sum(1 for master in instances.values() if master == "pjc_slice")
    estimators = sum(1 for master in instances.values() if master == "pjc_estimator")
    columns = {"a": ("pjc_slice", "pjc_estimator", TOP), "b": ("pjc_slice", "pjc_estimator_b", "pjc_top_b")}
    values = {}
    for revision, (slice_run, estimator_run, top_run) in columns.items():
        top_power = figure(reports[top_run], "power_mw")
        partitions = figure(reports[top_run], "macro_power_mw")
        values[revision] = [figure(reports[slice_run], "power_mw"), figure(reports[estimator_run], "power_mw"),
                            partitions, top_power - partitions, top_power]
    labels = [f"``pjc_slice``, each of {slices}, in its own run", "``pjc_estimator`` in its own run",
              "the partitions in the top's run", "the top's own cells", "the whole block"]
    if estimators != 1:
        stop(f"the floorplan holds {estimators} estimators")
    rows = [[label, f"{values['a'][index]:.2f}", f"{values['b'][index]:.2f}"] for index, label in enumerate(labels)]

    workloads = {power_text(reports[name]) for name in reports}
    modes = {(mode, corner) for name, mode, corner in workloads}
    if len(modes) != 1:
        stop(f"the sign-off runs time their power in different modes or corners: {sorted(modes)}")
    mode, corner = modes.pop()
    lengths = {figure(reports[name], "workload_ns") for name in reports}
    lines = table(f"Power in mW at {corner}, mode {mode}, {run}", ["Part", "Revision a", "Revision b"], rows)
    lines += [f"Activity comes from the bench's workload test ({words(sorted(literal(name) for name, m, c in workloads))}"
              f"), over {words(f'{length:,.2f}' for length in sorted(lengths))} ns.", ""]
    return lines


# STATIC DROP
def ir(build, run, instances):
    path = build / TOP / "reports" / "check_ir.txt"
    shares, own, at_pins, totals, nodes, verdict = {}, {}, {}, {}, {}, None
    for line in lines_of(path):
        text = line.strip()
        if not text or text.startswith("reads the top grid's voltage"):
            continue
        if match := re.fullmatch(rf"(pjc_\w+) (VDD|VSS) drop_pct\s+({NUMBER}) \(share ({NUMBER})\)", text):
            shares[match.group(1), match.group(2)] = (float(match.group(3)), float(match.group(4)))
        elif match := re.fullmatch(rf"{TOP} (VDD|VSS) own_cells_drop_pct\s+({NUMBER}) at .*", text):
            own[match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(rf"(u_\w+) (VDD|VSS) top_drop_at_pins_pct\s+({NUMBER}) at .*", text):
            at_pins[match.group(1), match.group(2)] = float(match.group(3))
        elif match := re.fullmatch(rf"(u_\w+) (VDD|VSS) total_drop_pct\s+({NUMBER}) \(.*\)", text):
            totals[match.group(1), match.group(2)] = float(match.group(3))
        elif match := re.fullmatch(rf"(u_\w+) (VDD|VSS) signoff_node_drop_pct\s+({NUMBER}) at .*", text):
            nodes[match.group(1), match.group(2)] = float(match.group(3))
        elif re.fullmatch(rf"(pjc_\w+) (macro_)?power_mw\s+{NUMBER} .*", text):
            continue
        elif text in ("IR CHECK PASS",) or text.startswith("IR CHECK FAIL"):
            verdict = text
        else:
            stop(f"{path}: can't read '{line}'")
    if verdict != "IR CHECK PASS":
        stop(f"{path} does not end with IR CHECK PASS")

    rails = ("VDD", "VSS")

    def worst(values, master):
        found = []
        for rail in rails:
            picked = [value for (name, each), value in values.items() if each == rail and instances.get(name) == master]
            if len(picked) != sum(1 for each in instances.values() if each == master):
                stop(f"{path} lacks a {rail} figure of some {master} instance")
            found.append(max(picked))
        return found

    def percent(values):
        return [f"{value:.3f}%" for value in values]

    for rail in rails:
        if rail not in own or (TOP, rail) not in shares:
            stop(f"{path} gives no {rail} drop of the top's own cells")
    rows = [["top's own cells", *percent(own[rail] for rail in rails), f"{shares[TOP, 'VDD'][1]:g}%"]]
    for master, name in (("pjc_slice", "each slice"), ("pjc_estimator", "the estimator")):
        inside = [shares.get((master, rail), (None,))[0] for rail in rails]
        if None in inside:
            stop(f"{path} gives no drop inside {master}")
        owner = "each slice's" if master == "pjc_slice" else "the estimator's"
        rows += [
            [f"top grid at {owner} supply pins", *percent(worst(at_pins, master)), "in the total"],
            [f"inside {name}", *percent(inside), f"{shares[master, 'VDD'][1]:g}%"],
            [f"{name} in all", *percent(worst(totals, master)), f"{RAIL_LIMIT_PCT}%"],
        ]
    lines = table(f"Static drop, {run}", ["Part", "VDD", "VSS", "Limit"], rows)
    slice_nodes = worst(nodes, "pjc_slice")
    return lines, slice_nodes


# TIMING MODELS
def clock_tree_paths(path):
    text = text_of(path)
    pin = re.search(r'pin\("?clk"?\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        stop(f"{path} has no pin clk")
    found = {}
    for kind in ("min", "max"):
        arc = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\(\"({NUMBER})\"\)",
                        pin.group(1))
        if not arc:
            stop(f"{path}: pin clk has no rising {kind}_clock_tree_path")
        found[kind] = float(arc.group(1))
    return found


def views(build, run):
    rows = []
    for corner in CORNERS:
        paths = clock_tree_paths(build / "handoff" / "a" / TOP / f"{TOP}.{corner}.lib")
        rows.append([corner.upper(), f"{paths['min']:.1f}", f"{paths['max']:.1f}"])
    return table(f"Clock tree path of the ``{TOP}`` timing models, rising edge, {run}",
                 ["Corner", "Minimum (ps)", "Maximum (ps)"], rows)


# TIMING
def path_of(text, report):
    match = re.fullmatch(rf"({NUMBER}) ns \(at least {NUMBER}\), (\S+) to (\S+)", text)
    if not match:
        stop(f"{report['path']}: can't read the slack item '{text}'")
    return 1000 * float(match.group(1)), match.group(2), match.group(3)


def flat(folder, session, side):
    path = folder / session / "summary.txt"
    slack, start, end = None, None, None
    for line in lines_of(path):
        fields = line.split()
        if fields[:3] == ["path", side, "any"]:
            if len(fields) != 6:
                stop(f"{path}: can't read '{line}'")
            slack, start, end = float(fields[3]), fields[4], fields[5]
    if slack is None:
        stop(f"{path} gives no worst {side} path")
    return slack, start, end


def handoff_session(build, level):
    path = build / "handoff" / "work" / "a" / level / "reports" / f"{level}.func.txt"
    worst, group = {}, None
    for line in lines_of(path):
        if match := re.fullmatch(r"(min|max)_delay/(hold|setup) group (.+)", line.strip()):
            group = (match.group(2), match.group(3))
        elif match := re.fullmatch(rf"\S+ \(\S+\)\s+{NUMBER}\s+{NUMBER}\s+({NUMBER}) \((MET|VIOLATED)\)", line.strip()):
            if group is None:
                stop(f"{path}: '{line}' belongs to no path group")
            if group[1] == "clk" and group[0] not in worst:
                worst[group[0]] = float(match.group(1))
    for side in ("setup", "hold"):
        if side not in worst:
            stop(f"{path} gives no {side} slack of group clk")
    return worst


def timing(build, run, reports):
    rows = []
    for name, label in ((TOP, "sign-off, revision a"), ("pjc_top_b", "sign-off, revision b")):
        for side, corner in (("setup", "SS"), ("hold", "FF")):
            slack, start, end = path_of(item(reports[name], "slack", f"{side}/func/{corner}"), reports[name])
            rows.append([label, f"{side} at {corner}", signed(slack), f"``{start}`` to ``{end}``"])
    for folder, label in ((build / "flat", "flat, revision a"), (build / "bstep" / "flat", "flat, revision b")):
        for side, session, corner in (("setup", "func_ss", "SS"), ("hold", "func_ff", "FF")):
            slack, start, end = flat(folder, session, side)
            rows.append([label, f"{side} at {corner}", signed(slack), f"``{start}`` to ``{end}``"])
    lines = table(f"Timing of ``{TOP}`` in mode func, {run}", ["Run", "Check", "Slack (ps)", "Worst path"], rows)

    rows = []
    for level in PARTITIONS + (TOP,):
        session = handoff_session(build, level)
        rows.append([f"``{level}``", signed(session["setup"], 2), signed(1000 * figure(reports[level], "setup_slack_ns"), 2),
                     signed(session["hold"], 2), signed(1000 * figure(reports[level], "hold_slack_ns"), 2)])
    handoff = table(f"Hand-off SDC against sign-off, worst of the three corners, {run}",
                    ["Level", "Setup, hand-off (ps)", "Setup, sign-off (ps)", "Hold, hand-off (ps)",
                     "Hold, sign-off (ps)"], rows)
    return lines, handoff


# SUBSTITUTIONS
def drc_windows(report):
    for note in report.get("checks", {}).get("drc", {}).get("notes", []):
        if match := re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note):
            return f"{match.group(1)} of the top's {match.group(2)} windows"
    stop(f"{report['path']} does not say on how many windows the DRC deck ran")


def main():
    parser = argparse.ArgumentParser(description="Write the run figures of the integration notes.")
    parser.add_argument("build", help="build folder of the release run, e.g. build")
    parser.add_argument("run", help="name of the release run, e.g. 'run 24'")
    parser.add_argument("--output", default="doc/integration_figures.rst", help="RST file to write")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    run = arguments.run.strip()
    if not build.is_dir():
        print(f"integration_figures: {build} is not a folder", file=sys.stderr)
        return 1
    try:
        reports = {name: report_of(build, name)
                   for name in ("pjc_slice", "pjc_estimator", "pjc_estimator_b", TOP, "pjc_top_b")}
        instances = partition_instances(build)
        clock_lines, means = clock(build, run, reports[TOP], instances)
        ir_lines, slice_nodes = ir(build, run, instances)
        timing_lines, handoff_lines = timing(build, run, reports)
        sections = [
            ("release", [f"The figures of these notes come from {run}, the release run.", ""]),
            ("ports", ports(build, run)),
            ("clock", clock_lines),
            ("scan", scan(build, run, instances)),
            ("timing", timing_lines),
            ("power", power(build, run, reports, instances)),
            ("drop", ir_lines),
            ("views", views(build, run)),
            ("handoff", handoff_lines),
            ("substitutions", [
                f".. |release run| replace:: {run}",
                f".. |insertion ss| replace:: {means['ss']:.1f} ps",
                f".. |node drop vdd| replace:: {slice_nodes[0]:.3f}%",
                f".. |node drop vss| replace:: {slice_nodes[1]:.3f}%",
                f".. |drc windows| replace:: {drc_windows(reports[TOP])}",
                "",
            ]),
        ]
    except FigureError as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1

    lines = [f".. Generated by scripts/integration_figures.py from {arguments.build} ({run}). "
             "Do not edit by hand, run the script again.", ""]
    for name, section in sections:
        lines += block(name, section)
    output = Path(arguments.output)
    output.write_text("\n".join(lines))
    print(f"wrote {output} from {build}, {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
