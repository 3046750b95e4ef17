#!/usr/bin/env python3
"""Widths of the top's channels, between partitions and from each partition to the core edge."""

import argparse
import fnmatch
import sys

from layout_reader import LayoutError, read_def, read_lef

# Slack for the DEF's database units
EPSILON = 1e-6


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > EPSILON


def channels(boxes, core):
    """For each side of each box, the gap to the nearest box facing it, or else to the core edge."""
    found = {}
    core_x1, core_y1, core_x2, core_y2 = core
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other_name in names[index + 1:]:
            box, other = boxes[name], boxes[other_name]
            if overlap(box[0], box[2], other[0], other[2]) and overlap(box[1], box[3], other[1], other[3]):
                found[(name, other_name)] = (-min(box[2], other[2]) + max(box[0], other[0]),
                                             f"{name} and {other_name}")
    for name, (x1, y1, x2, y2) in boxes.items():
        sides = {
            "west": (x1 - core_x1, [(x1 - other[2], other_name) for other_name, other in boxes.items()
                                    if other_name != name and other[2] <= x1 + EPSILON and overlap(y1, y2, other[1], other[3])]),
            "east": (core_x2 - x2, [(other[0] - x2, other_name) for other_name, other in boxes.items()
                                    if other_name != name and other[0] >= x2 - EPSILON and overlap(y1, y2, other[1], other[3])]),
            "south": (y1 - core_y1, [(y1 - other[3], other_name) for other_name, other in boxes.items()
                                     if other_name != name and other[3] <= y1 + EPSILON and overlap(x1, x2, other[0], other[2])]),
            "north": (core_y2 - y2, [(other[1] - y2, other_name) for other_name, other in boxes.items()
                                     if other_name != name and other[1] >= y2 - EPSILON and overlap(x1, x2, other[0], other[2])]),
        }
        for side, (to_edge, facing) in sides.items():
            if facing:
                gap, other_name = min(facing)
                key = tuple(sorted((name, other_name)))
                found.setdefault(key, (gap, f"{key[0]} and {key[1]}"))
            else:
                found[(name, side)] = (to_edge, f"{name} and the {side} core edge")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and partition LEFs")
    parser.add_argument("--memory", default="fakeram*", help="macros that are memories, not partitions")
    parser.add_argument("--limit", type=float, default=10.0, help="widest channel, in um")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file, read_lef(args.lef))
    except LayoutError as error:
        print(f"error: {error}")
        return 2

    partitions = [cell for cell in layout.components
                  if cell.master.is_block and not fnmatch.fnmatch(cell.master.name, args.memory)]
    if len(partitions) < 2:
        print(f"error: {layout.design} holds {len(partitions)} partitions, so it has no channels to measure")
        return 2
    unplaced = [cell.name for cell in partitions if not cell.placed]
    if unplaced:
        print("error: partitions not placed: " + " ".join(unplaced))
        return 2
    boxes = {cell.name: cell.box for cell in partitions}

    x1, y1, x2, y2 = layout.core
    print(f"{layout.design}: core ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um")
    for name, box in sorted(boxes.items()):
        print(f"  {name:<10} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")

    passed = True
    found = channels(boxes, layout.core)
    for gap, label in sorted(found.values(), key=lambda item: item[1]):
        if gap < -EPSILON:
            state = "OVERLAP"
        elif gap > args.limit + EPSILON:
            state = "MISSED"
        else:
            state = "met"
        passed &= state == "met"
        print(f"  {gap:8.3f} um between {label} {state}")
    print(f"{layout.design}: widest channel {max(gap for gap, _ in found.values()):.3f} um"
          f" against {args.limit:g} um {'met' if passed else 'MISSED'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
