#!/usr/bin/env python3
"""Worst setup and hold path of each level, from the flat timing runs' path reports.

For each level it takes the worst setup path over both modes at the slow corner and
the worst hold path at the fast corner, and gives start, end, slack, logic levels and
how the data path's delay splits between cells and wires. In a report with input pins,
the line of a cell's input pin carries the wire delay to it and the line of its output
the cell's own delay.
"""

import argparse
import os
import re
import sys

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?\s*$")


class ReportError(Exception):
    pass


def parse(path):
    """The path of least slack in a report of one or more paths."""
    text = open(path).read()
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    if not blocks:
        raise ReportError(f"{path}: no path")
    paths = [parse_path(path, block) for block in blocks]
    return min(paths, key=lambda item: item["slack"])


def parse_path(path, text):
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and slack):
        raise ReportError(f"{path}: no complete path")
    arrival = text[:text.index("data arrival time")]
    lines = [LINE.match(line) for line in arrival.splitlines()]
    pins = [(float(m.group(1)), m.group(3), m.group(4)) for m in lines if m]
    if "input external delay" in arrival:
        # From the port on
        first = next((i for i, (_, pin, cell) in enumerate(pins) if pin == start.group(1)), None)
    else:
        launch = start.group(1)
        first = next((i for i, (_, pin, _) in enumerate(pins) if pin.rsplit("/", 1)[0] == launch), None)
    if first is None:
        raise ReportError(f"{path}: start {start.group(1)} not found on the path")

    cells = wires = 0.0
    levels = 0
    previous = None
    for delay, pin, cell in pins[first:]:
        instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        if instance == previous:
            cells += delay
            if instance != start.group(1):
                levels += 1
        elif previous is not None:
            wires += delay
        previous = instance
    return {"start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)),
            "levels": levels, "cells": cells, "wires": wires}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat_timing", help="the flat timing runs' folder (build/checks/flat-timing)")
    parser.add_argument("--levels", nargs="+", default=["afc_slice", "afc_loop", "afc_top"])
    parser.add_argument("--label", default="", help="a name for the layouts, printed on each line")
    args = parser.parse_args()

    status = 0
    for level in args.levels:
        for side, corner in (("max", "slow"), ("min", "fast")):
            found = []
            for mode in ("func", "shift"):
                path = os.path.join(args.flat_timing, f"{level}-{mode}-{corner}", f"worst_{side}.rpt")
                try:
                    found.append((mode, parse(path)))
                except (OSError, ReportError) as error:
                    print(f"error: {error}")
                    status = 2
            if not found:
                continue
            mode, path = min(found, key=lambda item: item[1]["slack"])
            total = path["cells"] + path["wires"]
            share = 100.0 * path["wires"] / total if total else 0.0
            print(f"{args.label}{level} {'setup' if side == 'max' else 'hold'} {mode} {corner}: "
                  f"slack {path['slack']:+.1f} ps, {path['levels']} logic levels, "
                  f"cells {path['cells']:.1f} ps, wires {path['wires']:.1f} ps ({share:.0f}%), "
                  f"{path['start']} -> {path['end']}")
    return status


if __name__ == "__main__":
    sys.exit(main())
