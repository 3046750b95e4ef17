#!/usr/bin/env python3
"""Write the sin/cos and reciprocal tables as $readmemh files."""

import os
import sys

import afc_model as afc

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def write_sincos(path):
    with open(path, "w") as out:
        out.write("// Written by model/gen_tables.py. Line k holds {cos_t[k], sin_t[k]}, 8-bit two's complement each.\n")
        for cos_value, sin_value in zip(afc.COS_TABLE, afc.SIN_TABLE):
            out.write(f"{afc.to_field(cos_value, 8):02x}{afc.to_field(sin_value, 8):02x}\n")


def write_recip(path):
    with open(path, "w") as out:
        out.write("// Written by model/gen_tables.py. Line m holds RECIP[m] = floor(2^22 / (128 + m) + 0.5).\n")
        for value in afc.RECIP_TABLE:
            out.write(f"{value:04x}\n")


def main(argv=None):
    folder = argv[0] if argv else CASES
    write_sincos(os.path.join(folder, "sincos.hex"))
    write_recip(os.path.join(folder, "recip.hex"))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
