#!/usr/bin/env python3
"""Changed instances of the ECO revision against the base, from the sign-off reports.

Usage: scripts/eco_changes.py ECO_REPORT BASE_REPORT [BASE_DEF ECO_DEF]

Where the ECO changed nothing, its routed DEF is the base's byte for byte,
and the sign-off's frozen check refuses to compare a layout with itself, so
it gives no figures. With the two DEFs named, that case counts as no change
once their SHA-256 sums agree.
"""

import hashlib
import json
import sys

LIMIT_PCT = 4.0
KINDS = ("cells_added", "cells_removed", "cells_resized", "cells_moved")


def figures(path, names):
    try:
        with open(path) as report:
            found = json.load(report).get("figures", {})
    except (OSError, ValueError) as error:
        sys.exit(f"eco changes: cannot read {path}: {error}")
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"eco changes: {path} has no {', '.join(missing)}; the run must include that check")
    return {name: found[name] for name in names}


def same_layout(base_def, eco_def):
    sums = []
    for path in (base_def, eco_def):
        try:
            with open(path, "rb") as layout:
                sums.append(hashlib.sha256(layout.read()).hexdigest())
        except OSError as error:
            sys.exit(f"eco changes: cannot read {path}: {error}")
    return sums[0] == sums[1], sums[0]


def frozen_refused(path):
    try:
        with open(path) as report:
            frozen = json.load(report).get("checks", {}).get("frozen", {})
    except (OSError, ValueError) as error:
        sys.exit(f"eco changes: cannot read {path}: {error}")
    return any("is the final layout itself" in item.get("text", "") for item in frozen.get("items", []))


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__.strip().splitlines()[2])
    if len(sys.argv) == 5 and frozen_refused(sys.argv[1]):
        same, digest = same_layout(sys.argv[3], sys.argv[4])
        base = figures(sys.argv[2], ("placed_cells",))["placed_cells"]
        if not same:
            print("eco changes: FAIL, the frozen check gave no figures, and the two layouts differ")
            return 1
        print(f"eco changes: 0 of {base} base instances (0.00%), at most {LIMIT_PCT:g}%; "
              f"the ECO's routed DEF is the base's byte for byte (SHA-256 {digest[:16]})")
        return 0
    # The frozen check counts logic cells, fill and other physical cells aside.
    # The four counts are added up, so a cell that was resized and moved counts
    # twice, and taken against the placed cells of the base's own sign-off.
    eco = figures(sys.argv[1], KINDS + ("nets_rerouted",))
    base = figures(sys.argv[2], ("placed_cells",))["placed_cells"]
    changed = sum(eco[kind] for kind in KINDS)
    share = 100.0 * changed / base
    limit = int(base * LIMIT_PCT / 100.0)
    words = ", ".join(f"{eco[kind]} {kind.split('_')[1]}" for kind in KINDS)
    print(f"eco changes: {words}; {changed} of {base} base instances ({share:.2f}%), "
          f"at most {LIMIT_PCT:g}% ({limit}); {eco['nets_rerouted']} nets rerouted")
    if changed > limit:
        print("eco changes: FAIL, over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
