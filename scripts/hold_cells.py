#!/usr/bin/env python3
"""Hold cells of a level's final layout, each counted by where its chain ends.

A hold cell is a cell that the router's hold repair added: its instance name is
hold followed by a number, and it must be a buffer or delay cell (one input,
one output). From each one the script follows the output forward through
further hold cells to the pins that the chain ends at, and counts the cell by
the kind of those ends:

  scan   the scan input (SI) of a flop
  data   the data input (D) of a flop
  sram   a pin of an SRAM macro
  port   a port of the level or a pin of a partition
  other  any other cell input
  mixed  ends of more than one kind

Chains are counted as well, by their last cell, the one that drives no other
hold cell.

It fails on a DEF that it cannot read in full, on a hold cell that is not a
buffer, and on a connection to a cell or pin that the DEF does not define.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from layout_reader import LayoutError, read_def, read_lef

HOLD_NAME = re.compile(r"^hold\d+$")
KINDS = ("scan", "data", "sram", "port", "other")
FLOP_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL)")


def classify(layout):
    cells = {cell.name: cell for cell in layout.components}
    holds = {name: cell for name, cell in cells.items() if HOLD_NAME.match(name)}
    for name, cell in holds.items():
        if len(cell.master.inputs()) != 1 or len(cell.master.outputs()) != 1:
            raise LayoutError(f"{name} is a {cell.master.name}, not a buffer or delay cell")

    # Output pin of each hold cell to its net, and each net's loads
    output_net = {}
    loads = {}
    for net in layout.nets.values():
        sinks = []
        for instance, pin in net.pins:
            if instance == "PIN":
                sinks.append(("PIN", pin))
                continue
            if instance not in cells:
                raise LayoutError(f"net {net.name} connects {instance}, which is not a component")
            master = cells[instance].master
            if pin not in master.pins:
                raise LayoutError(f"net {net.name} connects {instance}/{pin}, which {master.name} does not have")
            direction = master.pins[pin][0]
            if direction == "OUTPUT":
                if instance in holds:
                    output_net[instance] = net.name
            else:
                sinks.append((instance, pin))
        loads[net.name] = sinks

    def ends(name, seen):
        if name not in output_net:
            raise LayoutError(f"hold cell {name} drives no net")
        found = []
        for instance, pin in loads[output_net[name]]:
            if instance in holds:
                if instance in seen:
                    raise LayoutError(f"hold cells loop through {instance}")
                found.extend(ends(instance, seen | {instance}))
            else:
                found.append((instance, pin))
        return found

    def kind(instance, pin):
        if instance == "PIN":
            return "port"
        master = cells[instance].master
        if master.is_block:
            return "sram" if master.name.startswith("fakeram") else "port"
        if FLOP_MASTER.match(master.name):
            if pin == "SI":
                return "scan"
            if pin == "D":
                return "data"
        return "other"

    counts = Counter()
    chains = Counter()
    masters = Counter()
    feeding = 0
    for name in holds:
        kinds = {kind(*end) for end in ends(name, {name})}
        if not kinds:
            raise LayoutError(f"hold cell {name} drives no load")
        label = kinds.pop() if len(kinds) == 1 else "mixed"
        counts[label] += 1
        masters[holds[name].master.name] += 1
        if any(instance in holds for instance, _ in loads[output_net[name]]):
            feeding += 1
        else:
            chains[label] += 1
    return {
        "design": layout.design,
        "hold_cells": len(holds),
        "by_end": {key: counts.get(key, 0) for key in KINDS + ("mixed",)},
        "chains_by_end": {key: chains.get(key, 0) for key in KINDS + ("mixed",)},
        "feeding_another_hold_cell": feeding,
        "by_master": dict(sorted(masters.items())),
    }


def block_total(parts, limit, scan_limit):
    """parts: COUNT:JSON, a level's counts and how many times the block holds it."""
    total = 0
    scan = 0
    for part in parts:
        count, _, path = part.partition(":")
        try:
            with open(path) as stream:
                result = json.load(stream)
            times = int(count)
            total += times * result["hold_cells"]
            scan += times * result["by_end"]["scan"]
        except (OSError, ValueError, KeyError) as error:
            print(f"hold-cells block: FAIL: cannot read {part}: {error}")
            return 1
    passed = total <= limit and scan <= scan_limit
    print(f"hold-cells block: {total} hold cells against {limit}, {scan} of them on scan paths against "
          f"{scan_limit}: {'met' if passed else 'MISSED'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--json", help="write the counts here as well")
    parser.add_argument("--block", nargs="+", metavar="COUNT:JSON",
                        help="add up levels' counts instead, each as many times as the block holds it")
    parser.add_argument("--limit", type=int, help="most hold cells in the block")
    parser.add_argument("--scan-limit", type=int, help="most hold cells on scan paths in the block")
    args = parser.parse_args()
    if args.block:
        if args.limit is None or args.scan_limit is None:
            parser.error("--block needs --limit and --scan-limit")
        return block_total(args.block, args.limit, args.scan_limit)
    if not args.def_file or not args.lef:
        parser.error("a DEF and --lef are needed")
    try:
        result = classify(read_def(args.def_file, read_lef(args.lef), with_nets=True))
    except LayoutError as error:
        print(f"hold-cells: FAIL: {error}")
        return 1
    by_end = result["by_end"]
    print(f"hold-cells {result['design']}: {result['hold_cells']} hold cells; "
          + ", ".join(f"{key} {by_end[key]}" for key in by_end)
          + f"; {result['feeding_another_hold_cell']} feed another hold cell")
    chains = result["chains_by_end"]
    print(f"  chains (a chain's last cell drives no hold cell): {sum(chains.values())}; "
          + ", ".join(f"{key} {chains[key]}" for key in chains))
    print("  by cell: " + ", ".join(f"{name} {count}" for name, count in result["by_master"].items()))
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(result, stream, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
