#!/usr/bin/env python3
"""Timing views of the kit's SRAMs without their placeholder power.

The kit's fakeram Liberty gives every size the same clock energy (1.345 pJ an
edge, about 3 mW at 1.125 GHz) and leakage (129 uW). The specification sets the
power of each SRAM for the drop analysis instead (1.6 mW a 256x64, 2.4 mW a
256x128, 0.3 mW a 64x28), and sign-off adds those figures to what Liberty
states. These copies keep every timing group and drop the internal power
groups and the leakage, so that each SRAM counts once, at the specified figure.

Usage: sram_power_views.py KIT_LIB_DIR OUT_DIR NAME...
"""

import re
import sys
from pathlib import Path


def strip_power(text):
    out = []
    position = 0
    removed = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(text):
                raise SystemExit("unbalanced internal_power group")
        line_start = text.rfind("\n", 0, match.start()) + 1
        out.append(text[position:line_start])
        position = end + 1
        if position < len(text) and text[position] == "\n":
            position += 1
        removed += 1
    out.append(text[position:])
    text, leakage = re.subn(r"(?<![A-Za-z_])cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", "".join(out))
    return text, removed, leakage


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    source = Path(sys.argv[1])
    target = Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[3:]:
        text, removed, leakage = strip_power((source / f"{name}.lib").read_text())
        if removed == 0 or leakage != 1:
            raise SystemExit(f"{name}: expected internal power groups and one leakage figure, "
                             f"found {removed} and {leakage}")
        (target / f"{name}.lib").write_text(text)
        print(f"{name}: {removed} internal power groups and the leakage dropped")


if __name__ == "__main__":
    main()
