#!/usr/bin/env python3
"""RTL with every load gate held open: scripts/open_gates.py DESIGN_JSON OUT_DIR

A load gate is a clock_gate instance whose enable is a signal named
<group>_load. The copy in OUT_DIR/rtl ties each such enable to 1, and
OUT_DIR/design.json lists the copy with the level's top and defines. The
channel gate and the bank gates switch function, not power, so they stay as
written; any other gate is an error, so that no gate escapes the proof.
"""

import json
import os
import re
import sys

FUNCTION_GATES = {"u_clock_gate", "u_bank_gate_0", "u_bank_gate_1"}
INSTANCE = re.compile(r"\bclock_gate\s+(\w+)\s*\((.*?)\);", re.S)
ENABLE = re.compile(r"\.enable\s*\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[0])
    design_path, out_dir = sys.argv[1], sys.argv[2]
    design = json.load(open(design_path))
    os.makedirs(os.path.join(out_dir, "rtl"), exist_ok=True)

    files = []
    opened = []
    for path in design["files"]:
        text = open(path).read()
        pieces = []
        last = 0
        for match in INSTANCE.finditer(text):
            name, body = match.group(1), match.group(2)
            enable = ENABLE.search(body)
            if enable is None:
                sys.exit(f"open gates: {path}: {name} has no enable")
            signal = enable.group(1)
            if name in FUNCTION_GATES:
                continue
            if not re.fullmatch(r"\w+_load", signal):
                sys.exit(f"open gates: {path}: {name} is enabled by '{signal}', not by a <group>_load signal")
            start = match.start(2) + enable.start(1)
            end = match.start(2) + enable.end(1)
            pieces.append(text[last:start])
            pieces.append("1'b1")
            last = end
            opened.append(f"{os.path.basename(path)}: {name} ({signal})")
        pieces.append(text[last:])
        copy = os.path.join(out_dir, "rtl", os.path.basename(path))
        with open(copy, "w") as out:
            out.write("".join(pieces))
        files.append(copy)

    if not opened:
        sys.exit("open gates: no load gate found")
    design["files"] = files
    with open(os.path.join(out_dir, "design.json"), "w") as out:
        json.dump(design, out, indent=2)
    for line in opened:
        print(f"opened {line}")
    print(f"open gates: {len(opened)} load gates held open")


if __name__ == "__main__":
    main()
