#!/usr/bin/env python3
"""SLVT share of a level's final layout, and of the whole design below it."""

import argparse
import fnmatch
import sys

from layout_reader import LayoutError, counted_cells, read_def, read_lef

SLVT_SUFFIX = "_ASAP7_75t_SL"


def share(layout):
    cells = counted_cells(layout)
    slvt = sum(1 for cell in cells if cell.master.name.endswith(SLVT_SUFFIX))
    return slvt, len(cells)


def verdict(label, slvt, cells, limit):
    if cells == 0:
        print(f"{label}: no standard cells to count")
        return False
    percent = 100.0 * slvt / cells
    passed = percent <= limit
    print(f"{label}: {slvt} SLVT of {cells} cells, {percent:.2f}% against {limit:g}%"
          f" {'met' if passed else 'MISSED'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--partition", nargs="*", default=[], help="final DEF of each partition the level holds")
    parser.add_argument("--memory", default="fakeram*", help="macros that are memories, not partitions")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, in percent")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file, lef)
        partitions = {}
        for path in args.partition:
            partition = read_def(path, lef)
            partitions[partition.design] = share(partition)
    except LayoutError as error:
        print(f"error: {error}")
        return 2

    slvt, cells = share(layout)
    passed = verdict(layout.design, slvt, cells, args.limit)
    for name, (partition_slvt, partition_cells) in sorted(partitions.items()):
        passed &= verdict(name, partition_slvt, partition_cells, args.limit)

    # Flat count: every partition instance adds its own layout's cells
    blocks = [cell for cell in layout.components if cell.master.is_block]
    unknown = [cell for cell in blocks
               if cell.master.name not in partitions and not fnmatch.fnmatch(cell.master.name, args.memory)]
    if unknown:
        for cell in unknown:
            print(f"error: no layout given for {cell.name} ({cell.master.name})")
        return 2
    instances = [cell for cell in blocks if cell.master.name in partitions]
    if instances:
        for cell in instances:
            slvt += partitions[cell.master.name][0]
            cells += partitions[cell.master.name][1]
        passed &= verdict(f"{layout.design} flat, with {len(instances)} partition instances", slvt, cells, args.limit)

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
