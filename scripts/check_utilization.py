#!/usr/bin/env python3
"""Utilization of a level's final layout: cells, taps and macros over the core, fill left out."""

import argparse
import sys

from layout_reader import LayoutError, read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--limit", type=float, help="highest utilization, in percent; without it the figure is only printed")
    parser.add_argument("--min", type=float, help="lowest utilization, in percent; needs --limit")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file, read_lef(args.lef))
    except LayoutError as error:
        print(f"error: {error}")
        return 2

    unplaced = [cell.name for cell in layout.components if not cell.placed]
    if unplaced:
        print(f"error: {len(unplaced)} components are not placed, {unplaced[0]} first")
        return 2

    # Areas by kind
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = dict.fromkeys(areas, 0)
    for cell in layout.components:
        master = cell.master
        kind = "macros" if master.is_block else "fill" if master.is_fill else "taps" if master.is_tap else "cells"
        areas[kind] += master.area
        counts[kind] += 1
    x1, y1, x2, y2 = layout.core
    core = (x2 - x1) * (y2 - y1)
    used = areas["cells"] + areas["taps"] + areas["macros"]
    percent = 100.0 * used / core

    print(f"{layout.design}: core {x2 - x1:.3f} x {y2 - y1:.3f} um = {core:.1f} um2")
    for kind in ("cells", "taps", "macros", "fill"):
        note = " (left out)" if kind == "fill" else ""
        print(f"  {kind:<7} {counts[kind]:>7} {areas[kind]:>11.1f} um2{note}")
    if args.limit is None:
        if args.min is not None:
            print("error: --min needs --limit")
            return 2
        print(f"{layout.design}: utilization {percent:.2f}%")
        return 0
    if args.min is None:
        passed = percent <= args.limit
        band = f"{args.limit:g}%"
    else:
        passed = args.min <= percent <= args.limit
        band = f"{args.min:g}% to {args.limit:g}%"
    print(f"{layout.design}: utilization {percent:.2f}% against {band} {'met' if passed else 'MISSED'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
