#!/usr/bin/env python3
"""Changed instances of the ECO revision against the base, from the sign-off reports.

Usage: scripts/eco_changes.py ECO_REPORT BASE_REPORT
"""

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


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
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
