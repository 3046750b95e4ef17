#!/usr/bin/env python3
"""Fail a routing stage that ends with violations in the router's DRC report."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+",
                        help="DRC reports in the order the stage writes them; the last one present counts")
    args = parser.parse_args()

    present = [path for path in args.reports if os.path.exists(path)]
    if not present:
        print(f"error: none of {' '.join(args.reports)} exists")
        return 2
    last = present[-1]

    # A clean route leaves an empty report
    violations = []
    with open(last) as stream:
        for number, line in enumerate(stream, 1):
            match = re.match(r"violation type: (.+)", line.strip())
            if match:
                violations.append(match.group(1))
            elif line.strip() and not re.match(r"(srcs|bbox|comment|cell)\b", line.strip()):
                print(f"error: {last}:{number}: unreadable line: {line.strip()}")
                return 2

    print(f"{last}: {len(violations)} violations")
    kinds = {}
    for kind in violations:
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in sorted(kinds.items()):
        print(f"  {count:5d} {kind}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
