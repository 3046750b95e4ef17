#!/usr/bin/env python3
"""Copies of a GDS with one deliberate change each, for the XOR's own test."""

import argparse
import os

import klayout.db as db

SITE = 0.054


def first_instance(cell, master):
    for instance in cell.each_inst():
        if instance.cell.name.startswith(master):
            return instance
    raise SystemExit(f"{cell.name} has no {master} instance")


def moved(layout, cell):
    instance = first_instance(cell, "SDFHx1_ASAP7_75t")
    instance.transform(db.DTrans(SITE, 0.0))


def added(layout, cell):
    instance = first_instance(cell, "INVx1_ASAP7_75t")
    copy = db.DCellInstArray(instance.cell_index, db.DCplxTrans(0.0, 2.7) * instance.dcplx_trans)
    cell.insert(copy)


def shape(layer):
    def change(layout, cell):
        box = cell.dbbox()
        x = box.center().x
        y = box.center().y
        cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x, y, x + 0.072, y + 0.018))
    return change


CASES = {
    "moved": moved,
    "added": added,
    "v0": shape(18),
    "m1": shape(19),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--cell", help="cell to change (default: the top cell)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name, change in CASES.items():
        layout = db.Layout()
        layout.read(args.gds)
        cell = layout.cell(args.cell) if args.cell else layout.top_cells()[0]
        if cell is None:
            raise SystemExit(f"{args.gds} has no cell {args.cell}")
        change(layout, cell)
        path = os.path.join(args.out, f"{name}.gds")
        layout.write(path)
        print(path)


if __name__ == "__main__":
    main()
