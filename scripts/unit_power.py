#!/usr/bin/env python3
"""Power by unit and by group: scripts/unit_power.py SIGNOFF_FOLDER [SIGNOFF_FOLDER]

Reads a sign-off run's power/instances.tsv (power of each instance at the
workload), power/clocks.log (the instances that it counts as clock network
and as registers) and layout/final.v (the netlist, for the units). Units are
found as scripts/unit_cells.py finds them. Clock buffers and clock gates count
as clock network; a gate whose name carries a unit is listed under that unit,
the buffers of the tree under "clock tree". With two folders (before, after)
the table gives both and the change.
"""

import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import unit_cells  # noqa: E402

GROUPS = ("registers", "combinational", "clock network", "SRAM")


def read_run(folder):
    power_dir = os.path.join(folder, "power")
    table = os.path.join(power_dir, "instances.tsv")
    groups_log = os.path.join(power_dir, "clocks.log")
    netlist = os.path.join(folder, "layout", "final.v")
    for path in (table, groups_log, netlist):
        if not os.path.exists(path):
            sys.exit(f"unit power: {path} is missing")

    group_of = {}
    with open(groups_log) as log:
        for line in log:
            match = re.match(r"GROUP (clock|sequential) (\S+)", line)
            if match:
                group_of[match.group(2)] = "clock network" if match.group(1) == "clock" else "registers"
    if not group_of:
        sys.exit(f"unit power: {groups_log} names no group")

    cells = {name.lstrip("\\"): cell for name, cell in unit_cells.read_netlist(netlist).items()}
    units = unit_cells.assign_units(cells)

    power = collections.defaultdict(float)
    flops = collections.Counter()
    gates = collections.Counter()
    total = 0.0
    with open(table) as rows:
        for row in csv.DictReader(rows, delimiter="\t"):
            name, master = row["instance"], row["cell"]
            try:
                watts = float(row["total_w"])
            except ValueError:
                sys.exit(f"unit power: unreadable power for {name}: {row['total_w']}")
            total += watts
            if master.startswith("RM_"):
                group = "SRAM"
            else:
                group = group_of.get(name, "combinational")
            unit = units.get(name)
            if unit is None:
                unit = unit_cells.unit_of(name) or "clock tree and other"
            if group == "clock network" and unit_cells.unit_of(name) is None:
                unit = "clock tree"
            if group == "registers":
                flops[unit] += 1
            if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
                gates[unit] += 1
            power[(unit, group)] += watts
    return power, flops, gates, total


def print_run(label, run):
    power, flops, gates, total = run
    units = sorted({unit for unit, _ in power}, key=lambda unit: -sum(power[(unit, g)] for g in GROUPS))
    width = max(len(unit) for unit in units + ["total"])
    print(f"{label}")
    head = f"{'unit':{width}}  {'flops':>6}  {'gates':>5}" + "".join(f"  {group:>13}" for group in GROUPS) + f"  {'total mW':>9}"
    print(head)
    for unit in units + ["total"]:
        if unit == "total":
            row = [sum(power[(u, g)] for u in units) for g in GROUPS]
            count, gate_count = sum(flops.values()), sum(gates.values())
        else:
            row = [power[(unit, g)] for g in GROUPS]
            count, gate_count = flops[unit], gates[unit]
        print(f"{unit:{width}}  {count:>6,}  {gate_count:>5,}" + "".join(f"  {w * 1e3:>13.2f}" for w in row) + f"  {sum(row) * 1e3:>9.2f}")
    print(f"(instances sum to {total * 1e3:.2f} mW)")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip().splitlines()[0])
    runs = [read_run(folder) for folder in sys.argv[1:]]
    for index, run in enumerate(runs):
        if index:
            print()
        print_run(("before: " if len(runs) == 2 and index == 0 else "after: " if len(runs) == 2 else "") + sys.argv[1 + index], run)

    if len(runs) == 2:
        before, after = runs[0][0], runs[1][0]
        units = sorted({unit for unit, _ in before} | {unit for unit, _ in after})
        width = max(len(unit) for unit in units + ["total"])
        print()
        print("change, mW")
        print(f"{'unit':{width}}" + "".join(f"  {group:>13}" for group in GROUPS) + f"  {'total':>9}")
        for unit in units + ["total"]:
            pick = units if unit == "total" else [unit]
            row = [sum(after[(u, g)] - before[(u, g)] for u in pick) for g in GROUPS]
            print(f"{unit:{width}}" + "".join(f"  {w * 1e3:>+13.2f}" for w in row) + f"  {sum(row) * 1e3:>+9.2f}")


if __name__ == "__main__":
    main()
