#!/usr/bin/env python3
"""Clock tree structure of a layout netlist: scripts/clock_tree.py NETLIST

Walks each clock from its port through buffers, inverters and clock gates to
the register and SRAM clock pins, and prints per clock the buffers, the gates,
the sinks, and the cells between port and sink (levels). Delays and skew are
in the flow's clock report (6_final_clocks.txt).
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import unit_cells  # noqa: E402

CLOCKS = ("core_clk", "reg_clk")
PASSING = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)")
GATE = re.compile(r"^sg13g2_s?lgcp")
SINK_PINS = {"CLK", "A_CLK", "B_CLK"}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[0])
    cells = unit_cells.read_netlist(sys.argv[1])
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["in"]:
            loads[net].append((name, pin))

    print(f"{'clock':9} {'buffers':>8} {'gates':>6} {'sinks':>6} {'behind gates':>13} {'levels min':>11} {'levels max':>11}")
    for clock in CLOCKS:
        if clock not in loads:
            sys.exit(f"clock tree: no load on {clock}")
        buffers = set()
        gates = set()
        sinks = {}
        # (net, cells passed, gated)
        frontier = [(clock, 0, False)]
        seen = set()
        while frontier:
            following = []
            for net, depth, gated in frontier:
                for name, pin in loads.get(net, []):
                    master = cells[name]["master"]
                    if GATE.match(master) and pin == "CLK":
                        gates.add(name)
                        step = True
                    elif PASSING.match(master) and pin in ("A", "I"):
                        buffers.add(name)
                        step = False
                    elif pin in SINK_PINS:
                        sinks[(name, pin)] = (depth, gated)
                        continue
                    else:
                        continue
                    if name in seen:
                        continue
                    seen.add(name)
                    for out_pin, out_net in cells[name]["out"]:
                        following.append((out_net, depth + 1, gated or step))
            frontier = following
        if not sinks:
            sys.exit(f"clock tree: {clock} reaches no clock pin")
        depths = [depth for depth, _ in sinks.values()]
        behind = sum(1 for _, gated in sinks.values() if gated)
        print(f"{clock:9} {len(buffers):>8} {len(gates):>6} {len(sinks):>6} {behind:>13} {min(depths):>11} {max(depths):>11}")


if __name__ == "__main__":
    main()
