#!/usr/bin/env python3
import argparse
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

# LAYERS
# Named as in the kit's layer properties (KLayout/asap7.lyp), with the V0
# label from the layer map of its technology file (KLayout/asap7.lyt). The
# GDS numbers do not follow the stack: M2 is 20 and V1 is 21.
FRONT_END = {
    1: "well",
    2: "fin",
    3: "P_SUB",
    7: "Gate",
    8: "Dummy",
    10: "GCut",
    11: "Active",
    12: "Nselect",
    13: "Pselect",
    16: "LIG",
    17: "LISD",
    18: "V0",
    29: "V0 label",
    88: "SDT",
    97: "SLVT",
    98: "LVT",
    99: "SRAMDRC",
    110: "SRAMVT",
}
FIRST_METAL = {19: "M1"}
# A moved or swapped cell moves its boundary too, and the die outline must
# stay as it is, so both are compared with the base layers.
OUTLINES = {100: "BOUNDARY", 101: "TEXT", 235: "Die Area"}
UPPER = {
    21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
    60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9",
}
BASE = {**FRONT_END, **FIRST_METAL, **OUTLINES}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish(cell):
    if failures:
        count = len(failures)
        print(f"XOR FAIL {cell or '-'}: {count} {'problem' if count == 1 else 'problems'}")
        sys.exit(1)
    print(f"XOR PASS {cell}: base layers equal")
    sys.exit(0)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} can't be read: {str(error).splitlines()[0]}")
        return None
    return layout


# Shapes of a layer over the flattened tree, counted through the hierarchy.
def flat_count(layout, top, layer):
    counts = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        total = cell.shapes(layer).size()
        for instance in cell.each_inst():
            total += counts[instance.cell_index] * instance.cell_inst.size()
        counts[index] = total
    return counts[top.cell_index()]


def layers_with_shapes(layout, top):
    found = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        count = flat_count(layout, top, layer)
        if count:
            found[(info.layer, info.datatype)] = (layer, count)
    return found


class Difference(pya.TileOutputReceiver):
    def __init__(self):
        self.polygons = 0
        self.area = 0
        self.where = None

    def put(self, ix, iy, tile, region, dbu, clip):
        if region.is_empty():
            return
        self.polygons += region.count()
        self.area += region.area()
        if self.where is None:
            self.where = region.bbox().to_dtype(dbu)


def compare(first_path, second_path, cell_name, threads, tile_um):
    first = read(first_path)
    second = read(second_path)
    if first is None or second is None:
        finish(cell_name)

    # TOP CELL
    if cell_name is None:
        tops = first.top_cells()
        if len(tops) != 1:
            fail(f"{first_path} has {len(tops)} top cells, name one with --cell")
            finish(None)
        cell_name = tops[0].name
    tops = []
    for path, layout in ((first_path, first), (second_path, second)):
        cell = layout.cell(cell_name)
        if cell is None:
            fail(f"{path} holds no cell {cell_name}")
        tops.append(cell)
    if None in tops:
        finish(cell_name)
    if first.dbu != second.dbu:
        print(f"note: database units differ ({first.dbu} and {second.dbu} um), compared at the finer")

    # LAYERS
    shapes = [layers_with_shapes(first, tops[0]), layers_with_shapes(second, tops[1])]
    present = sorted(set(shapes[0]) | set(shapes[1]))
    base = [key for key in present if key[0] in BASE]
    upper = [key for key in present if key[0] in UPPER]
    unknown = [key for key in present if key[0] not in BASE and key[0] not in UPPER]
    if not base:
        fail(f"{cell_name} has no shapes on any base layer")
        finish(cell_name)

    # XOR
    # Tiles keep the flattened shapes of one window in memory at a time.
    processor = pya.TilingProcessor()
    processor.dbu = min(first.dbu, second.dbu)
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    receivers = {}
    for number, datatype in base:
        suffix = f"{number}_{datatype}"
        receivers[(number, datatype)] = Difference()
        processor.output(f"xor_{suffix}", receivers[(number, datatype)])
        sides = []
        for side, (layout, top, found) in enumerate(zip((first, second), tops, shapes)):
            if (number, datatype) in found:
                processor.input(f"side{side}_{suffix}", layout, top.cell_index(), found[(number, datatype)][0])
                sides.append(f"side{side}_{suffix}")
        expression = " ^ ".join(sides)
        processor.queue(f"_output(xor_{suffix}, {expression}, true)")
    processor.execute(f"base-layer XOR of {cell_name}")

    # REPORT
    print(f"first   {first_path}")
    print(f"second  {second_path}")
    print(f"cell    {cell_name}, tiles of {tile_um} um, {threads} threads")
    print(f"{'layer':<9} {'name':<10} {'first':>10} {'second':>10} {'xor':>8} {'xor_um2':>12}")
    dbu_area = processor.dbu * processor.dbu
    for key in base:
        counts = [found[key][1] if key in found else 0 for found in shapes]
        difference = receivers[key]
        label = f"{key[0]}/{key[1]}"
        print(f"{label:<9} {BASE[key[0]]:<10} {counts[0]:>10} {counts[1]:>10} {difference.polygons:>8} "
              f"{difference.area * dbu_area:>12.6f}")
    for key in base:
        label = f"{key[0]}/{key[1]} {BASE[key[0]]}"
        for side, path in enumerate((first_path, second_path)):
            if key not in shapes[side]:
                fail(f"{label} has no shapes in {path}")
        difference = receivers[key]
        if difference.polygons:
            plural = "polygon differs" if difference.polygons == 1 else "polygons differ"
            fail(f"{label}: {difference.polygons} {plural}, the first within {difference.where} um")
    if upper:
        print("not compared, V1 and above: " + ", ".join(f"{n}/{d} {UPPER[n]}" for n, d in upper))
    if unknown:
        print("not in the kit's layer map, not compared: " + ", ".join(f"{n}/{d}" for n, d in unknown))
    finish(cell_name)


def main():
    # klayout -b passes its arguments as variables (-rd first=A.gds).
    given = globals()
    if "first" in given:
        compare(given["first"], given["second"], given.get("cell"), int(given.get("threads", 1)),
                float(given.get("tile_um", 20)))
    parser = argparse.ArgumentParser(description="XOR of the layers up to M1 of one cell in two GDS files")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--cell", help="cell to compare, by default the only top cell of the first file")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tile-um", type=float, default=20.0)
    options = parser.parse_args()
    compare(options.first, options.second, options.cell, options.threads, options.tile_um)


main()
