#!/usr/bin/env python3
"""Revision code held by a netlist's tie cells: scripts/check_revision.py NETLIST A0|A1"""

import re
import sys

CODES = {"A0": 0xA0, "A1": 0xA1}


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in CODES:
        sys.exit("usage: check_revision.py NETLIST A0|A1")
    path, stepping = sys.argv[1], sys.argv[2]
    expected = CODES[stepping]

    # One tie cell a bit, in generate block g_high or g_low
    pattern = re.compile(r"^\s*(sg13g2_tie(?:hi|lo))\s+\\?(\S*u_revision\.g_bit\[(\d)\]\.g_(high|low)\.u_tie)\b")
    bits = {}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match:
                continue
            cell, name, bit, block = match.group(1), match.group(2), int(match.group(3)), match.group(4)
            if (cell == "sg13g2_tiehi") != (block == "high"):
                sys.exit(f"revision: {name} is a {cell}")
            if bit in bits:
                sys.exit(f"revision: bit {bit} has two tie cells")
            bits[bit] = 1 if block == "high" else 0

    if sorted(bits) != list(range(8)):
        sys.exit(f"revision: {path} holds tie cells for bits {sorted(bits)}, not 0 to 7")
    code = sum(value << bit for bit, value in bits.items())
    if code != expected:
        sys.exit(f"revision: {path} carries 0x{code:02X}, stepping {stepping} is 0x{expected:02X}")
    print(f"revision: {path} carries 0x{code:02X} (stepping {stepping})")


if __name__ == "__main__":
    main()
