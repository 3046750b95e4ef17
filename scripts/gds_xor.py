#!/usr/bin/env python3
"""XOR two GDS files of a level layer by layer and compare where their cells are placed."""

import argparse
import collections
import sys
import threading
import time

import klayout.db as db

# Layer numbers of the kit's routing stack from M1 up (M1 to M9, V1 to V9), any datatype.
# Every other layer, V0 and the local interconnect included, counts as below M1.
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
UPPER_NAMES = {number: name for name, number in {**METALS, **VIAS}.items()}
BASE_NAMES = {1: "well", 2: "fin", 3: "P_SUB", 7: "gate", 8: "dummy", 10: "GCut", 11: "active",
              12: "nselect", 13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT",
              98: "LVT", 99: "SRAMDRC", 100: "boundary", 101: "text", 110: "SRAMVT", 235: "die area"}
SHOWN = 5
MARGIN = 10
MAX_BOXES = 200000


def layer_name(key):
    name = UPPER_NAMES.get(key[0]) or BASE_NAMES.get(key[0]) or "unnamed"
    return f"{key[0]}/{key[1]} {name}"


def is_upper(key):
    return key[0] in UPPER_NAMES


class Side:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"{path}: {len(tops)} top cells, expected one")
        self.top = tops[0]

    def layer(self, key):
        return self.layout.layer(db.LayerInfo(*key))

    def keys(self):
        return {(self.layout.get_info(index).layer, self.layout.get_info(index).datatype)
                for index in self.layout.layer_indexes()}

    def cells(self):
        return [self.top] + [self.layout.cell(index) for index in self.top.called_cells()]

    def instances(self):
        """For each cell, its instances counted as (child name, placement in database units)."""
        names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        found = {}
        for cell in self.cells():
            counts = collections.Counter()
            for instance in cell.each_inst():
                index, placement = str(instance.cell_inst).split(" ", 1)
                counts[(names[int(index[1:])], placement)] += 1
            found[cell.name] = counts
        return found

    def instance_boxes(self, name, keys):
        """Bounding boxes of the instances of a cell that have the given keys."""
        boxes = []
        for instance in self.layout.cell(name).each_inst():
            if (instance.cell.name, str(instance.cell_inst).split(" ", 1)[1]) in keys:
                boxes.append(instance.bbox())
        return boxes


# Placed cells
def placed_cells(side):
    """Names of the cells that hold, somewhere below them, a shape on a layer below M1."""
    layout = side.layout
    base = [index for index in layout.layer_indexes()
            if not is_upper((layout.get_info(index).layer, layout.get_info(index).datatype))]
    placed = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in base) \
                or any(child in placed for child in cell.each_child_cell()):
            placed.add(index)
    return {layout.cell(index).name for index in placed}


def where(placement, dbu):
    try:
        trans = db.ICplxTrans.from_s(placement)
    except RuntimeError:
        return placement
    orientation = f"{'m' if trans.is_mirror() else 'r'}{trans.angle:g}"
    return f"({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f}) {orientation}"


def compare_placements(first, second, instances_a, instances_b, out):
    placed = placed_cells(first) | placed_cells(second)
    differ = 0
    total = 0
    empty = collections.Counter()
    for parent in sorted(set(instances_a) | set(instances_b)):
        found_a = collections.Counter({key: count for key, count in instances_a.get(parent, empty).items()
                                       if key[0] in placed})
        found_b = collections.Counter({key: count for key, count in instances_b.get(parent, empty).items()
                                       if key[0] in placed})
        total += sum(found_a.values())
        only_a = found_a - found_b
        only_b = found_b - found_a
        if not only_a and not only_b:
            continue
        count_a = sum(only_a.values())
        count_b = sum(only_b.values())
        differ += max(count_a, count_b)
        out(f"  {parent}: {count_a} placements in A only, {count_b} in B only")
        for label, found in (("A only", only_a), ("B only", only_b)):
            for name, placement in sorted(found)[:SHOWN]:
                out(f"    {label}: {name} at {where(placement, first.layout.dbu)}")
    return differ, total


# Where the two can differ
def cell_changes(first, second, keys, instances_a, instances_b):
    """Boxes, in each cell's own coordinates, where its shapes or instances differ."""
    changes = {}
    cells_b = {cell.name: cell for cell in second.cells()}
    for cell_a in first.cells():
        cell_b = cells_b.get(cell_a.name)
        if cell_b is None:
            continue
        boxes = []
        for key in keys:
            shapes_a = cell_a.shapes(first.layer(key))
            shapes_b = cell_b.shapes(second.layer(key))
            if shapes_a.is_empty() and shapes_b.is_empty():
                continue
            difference = db.Region(shapes_a) ^ db.Region(shapes_b)
            boxes.extend(polygon.bbox() for polygon in difference.each())
        only_a = instances_a[cell_a.name] - instances_b[cell_a.name]
        only_b = instances_b[cell_a.name] - instances_a[cell_a.name]
        if only_a:
            boxes.extend(first.instance_boxes(cell_a.name, only_a))
        if only_b:
            boxes.extend(second.instance_boxes(cell_a.name, only_b))
        if boxes:
            changes[cell_a.name] = boxes
    return changes


def paths(side, name, memo):
    """Every transformation from the top cell into the cell of that name."""
    if name in memo:
        return memo[name]
    cell = side.layout.cell(name)
    if cell is None:
        found = []
    elif cell.cell_index() == side.top.cell_index():
        found = [db.ICplxTrans()]
    else:
        found = []
        for parent in cell.each_parent_inst():
            above = paths(side, side.layout.cell(parent.parent_cell_index()).name, memo)
            for placement in parent.child_inst().cell_inst.each_cplx_trans():
                found.extend(outer * placement for outer in above)
    memo[name] = found
    return found


def changed_region(first, second, changes):
    region = db.Region()
    count = 0
    memo_a, memo_b = {}, {}
    for name, boxes in changes.items():
        transforms = {str(trans): trans for trans in paths(first, name, memo_a) + paths(second, name, memo_b)}
        count += len(transforms) * len(boxes)
        if count > MAX_BOXES:
            return None
        for trans in transforms.values():
            for box in boxes:
                region.insert(box.transformed(trans))
    region.merge()
    return region.sized(MARGIN)


# XOR
class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.boxes = []
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, region, dbu, clip):
        if region.is_empty():
            return
        with self.lock:
            self.area += region.area()
            self.boxes.extend(polygon.bbox() for polygon in region.each())
            del self.boxes[SHOWN:]


def xor_layers(first, second, keys, region, threads, tile_um):
    """One tiled pass over every layer; with a region, only its shapes are read and compared."""
    processor = db.TilingProcessor()
    processor.dbu = first.layout.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    clip = "_tile & changed" if region is not None else "_tile"
    if region is not None:
        processor.var("changed", region)
        processor.frame = region.bbox().to_dtype(first.layout.dbu)
    receivers = {}
    script = []
    for number, key in enumerate(keys):
        for name, side in ((f"a{number}", first), (f"b{number}", second)):
            if region is None:
                processor.input(name, side.layout, side.top.cell_index(), side.layer(key))
            else:
                processor.input(name, db.RecursiveShapeIterator(side.layout, side.top, side.layer(key), region))
        receivers[key] = Difference()
        processor.output(f"o{number}", receivers[key])
        script.append(f"_output(o{number}, _tile ? (a{number} ^ b{number}) & {clip} : (a{number} ^ b{number}))")
    processor.queue(";\n".join(script))
    processor.execute("XOR")
    return receivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS of the start (A)")
    parser.add_argument("second", help="GDS after the change (B)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--flat", action="store_true", help="XOR the whole die, not only where cells differ")
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    lines = []

    def out(text):
        print(text, flush=True)
        lines.append(text)

    start = time.time()
    first = Side(args.first)
    second = Side(args.second)
    out(f"A: {args.first}")
    out(f"B: {args.second}")
    faults = []
    if first.top.name != second.top.name:
        faults.append(f"top cells differ: {first.top.name} and {second.top.name}")
    if abs(first.layout.dbu - second.layout.dbu) > 1e-12:
        raise SystemExit(f"database units differ: {first.layout.dbu} and {second.layout.dbu}")
    keys = sorted(first.keys() | second.keys())

    # Placement
    out("Placed cells:")
    instances_a = first.instances()
    instances_b = second.instances()
    differ, cells = compare_placements(first, second, instances_a, instances_b, out)
    out(f"  {cells} placements in A's cells, {differ} differ")
    if differ:
        faults.append(f"{differ} cell placements differ")

    # Cells whose own shapes or instances differ
    region = None
    if not args.flat:
        changes = cell_changes(first, second, keys, instances_a, instances_b)
        out("Cells that differ: " + (", ".join(f"{name} ({len(boxes)} boxes)" for name, boxes in
                                               sorted(changes.items())) or "none"))
        region = changed_region(first, second, changes)
        if region is None:
            out(f"  more than {MAX_BOXES} boxes to compare, so the whole die is compared")
        else:
            area = region.area() * first.layout.dbu ** 2
            out(f"  compared within {region.count()} areas of {area:.1f} um2 in all")
    scope = "whole die" if region is None else "where cells differ"
    out(f"XOR of the shapes (not the texts) on {len(keys)} layers, {scope}, {args.tile:g} um tiles, "
        f"{args.threads} threads:")

    began = time.time()
    base_layers = []
    receivers = xor_layers(first, second, keys, region, args.threads, args.tile)
    out(f"  {'layer':<20} {'difference um2':>16}")
    for key in keys:
        difference = receivers[key]
        area = difference.area * first.layout.dbu ** 2
        below = difference.area and not is_upper(key)
        out(f"  {layer_name(key):<20} {area:16.4f}{'  below M1' if below else ''}")
        for box in difference.boxes:
            out(f"    at {box.to_dtype(first.layout.dbu)}")
        if below:
            base_layers.append(layer_name(key))
    out(f"Time: XOR {time.time() - began:.1f} s, in all {time.time() - start:.1f} s")
    if base_layers:
        faults.append(f"{len(base_layers)} layers below M1 differ: {', '.join(base_layers)}")

    for fault in faults:
        out(f"FAIL: {fault}")
    out("gds-xor: " + ("FAIL" if faults else "PASS, differences only on M1 and above"))
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
