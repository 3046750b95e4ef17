#!/usr/bin/env python3
"""Wrapper module that places a block once and ties each of its ports to a
port of the same name, so that the block's Liberty view can be timed alone.

Usage: block_wrapper.py NETLIST BLOCK OUT
"""

import re
import sys
from pathlib import Path


def block_ports(netlist, block):
    text = Path(netlist).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(block)}\b", text, re.M)
    if start is None:
        raise SystemExit(f"{netlist}: no module {block}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    if not ports:
        raise SystemExit(f"{netlist}: {block} declares no ports")
    return [(direction, (width or "").strip(), name) for direction, width, name in ports]


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    netlist, block, out = sys.argv[1:]
    ports = block_ports(netlist, block)
    names = [name for _, _, name in ports]
    lines = [f"module {block}_wrapper ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {block} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
