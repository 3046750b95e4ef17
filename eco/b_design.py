#!/usr/bin/env python3
"""Design descriptions of the B stepping, from A's, with the sources taken from the B tree."""

import json
import os
import sys


# The bench takes twelve runs at most and A's fill them, so each B test runs after a short A
# test, behind a core reset.
B_RUNS = {
    "+test=arithmetic": "+then=squelch",
    "+test=tracking": "+then=squelch_write",
    "+test=overrun": "+then=new_path",
}


def retarget(path, tree):
    top = path.split("/", 1)[0]
    return f"{tree}/{path}" if top in ("rtl", "tb") else path


def b_design(design, tree):
    design["files"] = [retarget(path, tree) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [retarget(path, tree) for path in bench["files"]]
    bench["inc"] = bench["inc"] + [f"{tree}/tb"]
    missing = [run for run in B_RUNS if run not in bench["plusargs"]]
    if missing:
        raise ValueError(f"the bench has no run {' '.join(missing)} to take a B test")
    bench["plusargs"] = [f"{run} {B_RUNS[run]}" if run in B_RUNS else run for run in bench["plusargs"]]
    return design


def main(argv):
    if len(argv) < 2:
        print("usage: b_design.py TREE DESIGN.json ...", file=sys.stderr)
        return 2
    tree = argv[0].rstrip("/")
    designs = {}
    for name in argv[1:]:
        with open(name) as source:
            design = json.load(source)
        try:
            design = b_design(design, tree)
        except ValueError as error:
            print(f"b_design.py: {name}: {error}", file=sys.stderr)
            return 1
        missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
        if missing:
            print(f"b_design.py: {name} would name missing files: {' '.join(missing)}", file=sys.stderr)
            return 1
        designs[os.path.join(tree, name)] = design
    for out, design in designs.items():
        os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
        with open(out, "w") as target:
            json.dump(design, target, indent=2)
            target.write("\n")
        print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
