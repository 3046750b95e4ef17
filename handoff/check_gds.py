#!/usr/bin/env python3
"""The hand-off GDS against the LEF abstracts: one top cell, the block's outline,
and each partition's layout merged in with its own outline and count.

Usage: check_gds.py GDS BLOCK_LEF PARTITION_LEF=COUNT... REPORT
"""

import re
import sys
from pathlib import Path

import klayout.db as db


def lef_macro(path):
    text = Path(path).read_text()
    match = re.search(r"^\s*MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"{path}: no MACRO with a SIZE")
    return match.group(1), float(match.group(2)), float(match.group(3))


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    gds, block_lef, *partitions, report = sys.argv[1:]
    lines = []
    failed = False

    def say(text, fault=False):
        nonlocal failed
        lines.append(text)
        print(text)
        failed = failed or fault

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    name, width, height = lef_macro(block_lef)
    if tops != [name]:
        say(f"error: top cells {tops}, expected only {name}", True)
    else:
        box = layout.top_cell().dbbox()
        say(f"{name}: outline {box.width():.3f} x {box.height():.3f} um, LEF {width:.3f} x {height:.3f} um")
        if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
            say(f"error: {name} outline differs from its LEF", True)

        top = layout.top_cell()
        for entry in partitions:
            lef, _, count = entry.partition("=")
            child, child_width, child_height = lef_macro(lef)
            cell = layout.cell(child)
            if cell is None:
                say(f"error: no cell {child} in {gds}", True)
                continue
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == child)
            box = cell.dbbox()
            shapes = sum(1 for _ in cell.begin_shapes_rec(layout.layer(db.LayerInfo(19, 0))))
            say(f"{child}: {placed} placed, outline {box.width():.3f} x {box.height():.3f} um, "
                f"{shapes} shapes on M1 (19/0)")
            if placed != int(count):
                say(f"error: {child} placed {placed} times, expected {count}", True)
            if abs(box.width() - child_width) > 0.001 or abs(box.height() - child_height) > 0.001:
                say(f"error: {child} outline differs from its LEF", True)
            if shapes == 0:
                say(f"error: {child} holds no layout", True)

    say(f"gds: {'FAIL' if failed else 'pass'}")
    Path(report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
