#!/usr/bin/env python3
"""Cells of a flat netlist by unit: scripts/unit_cells.py NETLIST [NETLIST ...]

Registers, clock gates and SRAM wrappers keep their hierarchical names through
synthesis, and the logic between them does not. A nameless cell is counted
with the unit of the registers that it feeds, found by walking back from each
named cell's data inputs, and a cell that feeds none (port buffers, the clock
tree) with the unit that drives it. What neither walk reaches is listed as
clock tree and other. Fill, tap, decap and antenna cells are left out, and
the SRAMs are counted apart.
"""

import collections
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
OUTPUTS = re.compile(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|[AB]_DOUT)$")
NOT_DATA = {"CLK", "SCD", "SCE", "A_CLK", "B_CLK"}
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|antenna)|tap", re.I)


def unit_of(name):
    """Unit of a named instance, or None for a nameless one."""
    name = name.lstrip("\\")
    if name.startswith("u_core."):
        name = name[len("u_core."):]
    parts = name.split(".")
    if len(parts) < 2:
        return None
    match = re.match(r"g_channel\[(\d+)\]$", parts[0])
    if match:
        inner = parts[2] if parts[1] == "u_channel" and len(parts) > 3 else parts[1]
        return f"channel {match.group(1)}: {inner.removeprefix('u_')}"
    return parts[0].removeprefix("u_")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, instance, body = match.groups()
        cell = {"master": master, "in": [], "out": []}
        for pin, expression in PIN.findall(body):
            nets = [net for net in NET.findall(expression) if not re.match(r"^\d", net)]
            side = "out" if OUTPUTS.match(pin) else "in"
            cell[side].extend((pin, net) for net in nets)
        cells[instance.strip()] = cell
    return cells


def assign_units(cells):
    """Unit of every cell, with "clock tree and other" for what no walk reaches."""
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["out"]:
            driver[net] = name
        for pin, net in cell["in"]:
            loads[net].append(name)

    unit = {name: unit_of(name) for name in cells}
    if not any(unit.values()):
        sys.exit("unit cells: no named register in the netlist")

    # Back from every named cell's data inputs, all units at once
    frontier = [name for name in sorted(cells) if unit[name]]
    while frontier:
        following = []
        for name in frontier:
            for pin, net in cells[name]["in"]:
                if pin in NOT_DATA:
                    continue
                source = driver.get(net)
                if source is not None and unit[source] is None:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following

    # Forward from the driver for cells that feed no named cell
    changed = True
    while changed:
        changed = False
        for name in sorted(cells):
            if unit[name]:
                continue
            for pin, net in cells[name]["in"]:
                source = driver.get(net)
                if source is not None and unit[source] and pin not in NOT_DATA:
                    unit[name] = unit[source]
                    changed = True
                    break

    return {name: unit[name] or "clock tree and other" for name in cells}


def count(path):
    cells = {name: cell for name, cell in read_netlist(path).items() if not LEFT_OUT.search(cell["master"])}
    if not cells:
        sys.exit(f"unit cells: no cell found in {path}")
    units = assign_units(cells)
    totals = collections.Counter()
    macros = 0
    for name, cell in cells.items():
        if cell["master"].startswith("RM_"):
            macros += 1
        else:
            totals[units[name]] += 1
    return totals, macros


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip().splitlines()[0])
    columns = [count(path) for path in sys.argv[1:]]
    units = sorted(set().union(*(totals for totals, _ in columns)))
    width = max(len(name) for name in units + ["SRAMs"])
    print(" ".join([f"{'unit':{width}}"] + [f"{i + 1:>10}" for i in range(len(columns))]))
    for name in units:
        print(" ".join([f"{name:{width}}"] + [f"{totals[name]:>10}" for totals, _ in columns]))
    print(" ".join([f"{'SRAMs':{width}}"] + [f"{macros:>10}" for _, macros in columns]))
    print(" ".join([f"{'standard cells':{width}}"] + [f"{sum(totals.values()):>10}" for totals, _ in columns]))


if __name__ == "__main__":
    main()
