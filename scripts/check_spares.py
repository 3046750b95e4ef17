#!/usr/bin/env python3
"""Spare clusters of a level's final layout: area, reach, tied inputs, idle outputs and clocks."""

import argparse
import math
import re
import sys
from collections import defaultdict

from layout_reader import LayoutError, counted_cells, read_def, read_lef

# Kind of each spare and the cell it must be, whatever its Vt
KINDS = {
    "nand2": "NAND2x1",
    "nor2": "NOR2x1",
    "xor2": "XOR2x1",
    "inv": "INVx1",
    "mux2_ao22": "AO22x1",
    "mux2_inv": "INVx1",
    "flop": "SDFHx1",
    "tie": "TIELOx1",
}
SPARE_NAME = re.compile(r"^spare_(\d+)_(" + "|".join(KINDS) + r")$")
FUNCTIONS = ("nand2", "nor2", "xor2", "inv", "mux2", "flop")
MUX_SELECT_PIN = "B1"
FLOP_CLOCK_PIN = "CLK"


class Grid:
    """Spares in square bins as wide as the reach, so only the nine bins around a cell can hold one in reach."""

    def __init__(self, reach):
        self.reach = reach
        self.bins = defaultdict(list)

    def add(self, name, centres):
        x, y = centres[0]
        self.bins[(int(x // self.reach), int(y // self.reach))].append((name, centres))

    def nearest(self, x, y):
        """Distance to the nearest spare, counted to the farther cell of a pair; inf when none is in the bins."""
        column, row = int(x // self.reach), int(y // self.reach)
        best = math.inf
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for _, centres in self.bins.get((column + dx, row + dy), ()):
                    best = min(best, max(math.hypot(cx - x, cy - y) for cx, cy in centres))
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--share", type=float, default=2.0, help="least spare area, in percent of the cell area")
    parser.add_argument("--reach", type=float, default=20.0, help="farthest spare of each kind from any cell, in um")
    parser.add_argument("--list", type=int, default=5, help="faults to print of each sort")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file, read_lef(args.lef), with_nets=True)
    except LayoutError as error:
        print(f"error: {error}")
        return 2
    faults = defaultdict(list)

    # Spares by cluster, and the net on each pin
    clusters = defaultdict(dict)
    by_name = {cell.name: cell for cell in layout.components}
    for cell in layout.components:
        match = SPARE_NAME.match(cell.name)
        if not match:
            continue
        index, kind = int(match.group(1)), match.group(2)
        base = cell.master.name.split("_ASAP7")[0]
        if base != KINDS[kind]:
            faults["wrong cell"].append(f"{cell.name} is {cell.master.name}, not a {KINDS[kind]}")
            continue
        if not cell.placed:
            faults["not placed"].append(cell.name)
            continue
        clusters[index][kind] = cell
    spare_names = {cell.name for members in clusters.values() for cell in members.values()}

    net_of = {}
    for net in layout.nets.values():
        for instance, pin in net.pins:
            if instance in spare_names:
                net_of[(instance, pin)] = net

    def drivers(net):
        return [(instance, pin) for instance, pin in net.pins
                if instance in by_name and pin in by_name[instance].master.outputs()]

    # Inputs tied, outputs idle, flops clocked
    working = defaultdict(list)
    for index, members in sorted(clusters.items()):
        for kind, cell in members.items():
            for pin in cell.master.inputs():
                net = net_of.get((cell.name, pin))
                if kind == "flop" and pin == FLOP_CLOCK_PIN:
                    if net is None or net.use != "CLOCK":
                        faults["flop off the clock tree"].append(
                            f"{cell.name}/{pin} on {net.name + ' (' + net.use + ')' if net else 'no net'}")
                    continue
                if net is None:
                    faults["input not tied"].append(f"{cell.name}/{pin} is unconnected")
                    continue
                sources = drivers(net)
                select = kind == "mux2_ao22" and pin == MUX_SELECT_PIN
                if select and sources == [(f"spare_{index}_mux2_inv", "Y")]:
                    continue
                if len(sources) != 1 or not by_name[sources[0][0]].master.is_tie:
                    faults["input not tied"].append(
                        f"{cell.name}/{pin} on {net.name}, driven by "
                        f"{' '.join('/'.join(source) for source in sources) or 'nothing'}")
            for pin in cell.master.outputs():
                net = net_of.get((cell.name, pin))
                if net is None:
                    continue
                loads = [connection for connection in net.pins if connection != (cell.name, pin)]
                if kind == "mux2_inv":
                    allowed = [(f"spare_{index}_mux2_ao22", MUX_SELECT_PIN)]
                elif kind == "tie":
                    allowed = [(instance, load_pin) for instance, load_pin in loads
                               if instance in spare_names and load_pin in by_name[instance].master.inputs()]
                else:
                    allowed = []
                extra = [connection for connection in loads if connection not in allowed]
                if extra:
                    faults["output in use"].append(
                        f"{cell.name}/{pin} drives {' '.join('/'.join(load) for load in extra[:4])}")

        # Working functions of the cluster; the MUX2 needs its inverter on the AO22's select
        for kind in ("nand2", "nor2", "xor2", "inv", "flop"):
            if kind in members:
                working[kind].append(members[kind])
        pair = [members.get("mux2_ao22"), members.get("mux2_inv")]
        if all(pair):
            net = net_of.get((pair[0].name, MUX_SELECT_PIN))
            if net and (pair[1].name, "Y") in net.pins:
                working["mux2"].append(pair)
            else:
                faults["MUX2 pair not joined"].append(f"spare_{index}: the inverter does not drive {MUX_SELECT_PIN}")
        elif any(pair):
            faults["MUX2 pair not joined"].append(f"spare_{index}: only {(pair[0] or pair[1]).name}")

    # Area against the cell area
    cells = counted_cells(layout)
    cell_area = sum(cell.master.area for cell in cells)
    spare_area = sum(cell.master.area for members in clusters.values()
                     for kind, cell in members.items() if kind != "tie")
    share = 100.0 * spare_area / cell_area if cell_area else 0.0

    # Reach: every other cell against the nearest working spare of each function
    grids = {function: Grid(args.reach) for function in FUNCTIONS}
    for function, spares in working.items():
        for spare in spares:
            if function == "mux2":
                grids[function].add(spare[0].name, [spare[0].centre, spare[1].centre])
            else:
                grids[function].add(spare.name, [spare.centre])
    others = [cell for cell in cells if cell.name not in spare_names]
    unplaced = [cell.name for cell in others if not cell.placed]
    if unplaced:
        print(f"error: {len(unplaced)} cells are not placed, {unplaced[0]} first")
        return 2
    farthest = dict.fromkeys(FUNCTIONS, 0.0)
    for cell in others:
        x, y = cell.centre
        for function in FUNCTIONS:
            distance = grids[function].nearest(x, y)
            farthest[function] = max(farthest[function], distance)
            if distance > args.reach:
                faults[f"no {function} within {args.reach:g} um"].append(f"{cell.name} at ({x:.2f}, {y:.2f})")

    # Report
    print(f"{layout.design}: {len(clusters)} spare clusters, "
          + ", ".join(f"{len(working[function])} {function}" for function in FUNCTIONS))
    print(f"  spare area {spare_area:.1f} um2 without ties, {share:.2f}% of {cell_area:.1f} um2"
          f" of standard cells against {args.share:g}% {'met' if share >= args.share else 'MISSED'}")
    if share < args.share:
        faults["area"].append(f"{share:.2f}% of the cell area")
    print(f"  {len(others)} other cells, farthest spare of each function: "
          + ", ".join(f"{function} {f'over {args.reach:g} um' if math.isinf(distance) else f'{distance:.1f} um'}"
                      for function, distance in farthest.items()))
    for sort, items in sorted(faults.items()):
        print(f"  {sort}: {len(items)}")
        for item in items[:args.list]:
            print(f"    {item}")
        if len(items) > args.list:
            print(f"    and {len(items) - args.list} more")
    print(f"{layout.design}: spares {'met' if not faults else 'MISSED'}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
