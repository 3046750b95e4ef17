#!/usr/bin/env python3
"""Supply feed points for the static drop analysis of every level.

The top is fed where the SoC's M8 straps land on its M7 straps. The SoC grid
is taken as east-west M8 straps with one strap of each rail every SOC_PITCH um,
VDD at SOC_VDD_OFFSET and VSS half a pitch above. Each partition is fed where
the top's M7 straps of a rail cross its own M6 straps of that rail, which is
where the top's grid puts its M6-M7 vias.

Usage: power_sources.py TOP_DEF SLICE_DEF LOOP_DEF OUT_DIR
"""

import re
import sys
from pathlib import Path

SOC_PITCH = 20.0
SOC_VDD_OFFSET = 5.0
RAILS = ("VDD", "VSS")


def read_def(path):
    """Stripes of each supply net, placed blocks and the die of a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blocks = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (afc_slice|afc_loop) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)",
            text, re.M):
        blocks[name] = (master, int(x) / units, int(y) / units)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    stripes = {rail: [] for rail in RAILS}
    net = None
    for line in section.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE "
                          r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
        if not match or net not in stripes:
            continue
        layer, width, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        stripes[net].append((layer, int(width) / units, x1 / units, y1 / units,
                             x2 / units, y2 / units))
    return {"die": die, "blocks": blocks, "stripes": stripes}


def vertical(stripes, layer):
    return [(x1, min(y1, y2), max(y1, y2)) for lay, _, x1, y1, x2, y2 in stripes
            if lay == layer and x1 == x2]


def horizontal(stripes, layer):
    return [(y1, min(x1, x2), max(x1, x2)) for lay, _, x1, y1, x2, y2 in stripes
            if lay == layer and y1 == y2]


def top_sources(top):
    points = {}
    for index, rail in enumerate(RAILS):
        offset = SOC_VDD_OFFSET + index * SOC_PITCH / 2
        straps = vertical(top["stripes"][rail], "M7")
        if not straps:
            raise SystemExit(f"top: no M7 straps on {rail}")
        rail_points = []
        for x, low, high in sorted(straps):
            y = offset
            while y <= high:
                if y >= low:
                    rail_points.append(("M7", x, y))
                y += SOC_PITCH
        points[rail] = rail_points
    return points


def partition_sources(top, part, instance):
    if instance not in top["blocks"]:
        raise SystemExit(f"top: no placed instance {instance}")
    _, origin_x, origin_y = top["blocks"][instance]
    width = part["die"][2] - part["die"][0]
    points = {}
    for rail in RAILS:
        columns = [x - origin_x for x, _, _ in vertical(top["stripes"][rail], "M7")
                   if origin_x <= x <= origin_x + width]
        straps = horizontal(part["stripes"][rail], "M6")
        if not columns or not straps:
            raise SystemExit(f"{instance}: no M7 columns or M6 straps on {rail}")
        rail_points = []
        for y, low, high in sorted(straps):
            for x in sorted(columns):
                if low <= x <= high:
                    rail_points.append(("M6", round(x, 4), y))
        if not rail_points:
            raise SystemExit(f"{instance}: no crossing on {rail}")
        points[rail] = rail_points
    return points


def write_sources(path, level, points, how):
    lines = [f"# Supply feed points of {level} for the drop analysis: {how}.",
             "# Written by scripts/power_sources.py from the routed layouts; do not edit.",
             "[power]"]
    for rail in RAILS:
        entries = ", ".join(f'["{layer}", {x:.4f}, {y:.4f}]' for layer, x, y in points[rail])
        lines.append(f"sources.{rail} = [{entries}]")
    Path(path).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{rail} {len(points[rail])}" for rail in RAILS)
    print(f"{level}: {counts} feed points")


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    top = read_def(sys.argv[1])
    slice_def = read_def(sys.argv[2])
    loop_def = read_def(sys.argv[3])
    out = Path(sys.argv[4])
    write_sources(out / "afc_top.sources.toml", "afc_top", top_sources(top),
                  f"where the SoC's M8 straps, {SOC_PITCH} um apart for each rail, cross the M7 straps")
    write_sources(out / "afc_slice.sources.toml", "afc_slice",
                  partition_sources(top, slice_def, "u_slice0"),
                  "where the top's M7 straps cross the slice's M6 straps, the same in every strip")
    write_sources(out / "afc_loop.sources.toml", "afc_loop",
                  partition_sources(top, loop_def, "u_loop"),
                  "where the top's M7 straps cross the loop's M6 straps")


if __name__ == "__main__":
    main()
