#!/usr/bin/env python3
"""Area by unit, synthesized and placed: scripts/unit_area.py SYNTH_NETLIST FINAL_NETLIST

Units are found as scripts/unit_cells.py finds them. Cell areas come from the
kit's standard-cell LEF. The second table splits what the layout added to the
synthesized standard cells by kind, from instance names and masters.
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import unit_cells  # noqa: E402

LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"


def cell_areas():
    path = os.path.expandvars(LEF)
    if "$" in path or not os.path.exists(path):
        sys.exit(f"unit area: no cell LEF at {path}")
    areas = {}
    master = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and master:
                areas[master] = float(match.group(1)) * float(match.group(2))
    return areas


def by_unit(path, areas):
    """Cells and area of each unit, and the unit of each instance."""
    cells = {name: cell for name, cell in unit_cells.read_netlist(path).items()
             if not unit_cells.LEFT_OUT.search(cell["master"])}
    units = unit_cells.assign_units(cells)
    cells = {name: cell for name, cell in cells.items() if not cell["master"].startswith("RM_")}
    if not cells:
        sys.exit(f"unit area: no cell found in {path}")
    missing = sorted({cell["master"] for cell in cells.values()} - set(areas))
    if missing:
        sys.exit(f"unit area: no LEF size for {', '.join(missing)}")
    count = collections.Counter()
    area = collections.Counter()
    for name, cell in cells.items():
        count[units[name]] += 1
        area[units[name]] += areas[cell["master"]]
    return cells, count, area


def kind_of(name, master):
    name = name.lstrip("\\")
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if name.startswith(("clkbuf", "clkload", "clock")):
        return "clock tree buffers"
    if name.startswith("hold") or "dlygate" in master:
        return "hold and delay buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith("remap"):
        return "rebuilt logic"
    return "repair buffers and other"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[0])
    areas = cell_areas()
    synth, synth_count, synth_area = by_unit(sys.argv[1], areas)
    final, final_count, final_area = by_unit(sys.argv[2], areas)

    names = sorted(set(synth_count) | set(final_count), key=lambda unit: -final_area[unit])
    width = max(len(name) for name in names + ["standard cells"])
    print(f"{'unit':{width}}  {'synth cells':>11}  {'synth um2':>10}  {'placed cells':>12}  {'placed um2':>10}")
    for name in names + ["standard cells"]:
        if name == "standard cells":
            row = [sum(synth_count.values()), sum(synth_area.values()), sum(final_count.values()), sum(final_area.values())]
        else:
            row = [synth_count[name], synth_area[name], final_count[name], final_area[name]]
        print(f"{name:{width}}  {row[0]:>11,}  {row[1]:>10,.0f}  {row[2]:>12,}  {row[3]:>10,.0f}")

    added = collections.Counter()
    added_count = collections.Counter()
    for name, cell in final.items():
        if name in synth:
            before = areas[synth[name]["master"]]
            change = areas[cell["master"]] - before
            if change:
                kind = "scan flops (change)" if cell["master"].startswith("sg13g2_sdf") else "resized cells (change)"
                added[kind] += change
                added_count[kind] += 1
        else:
            kind = kind_of(name, cell["master"])
            added[kind] += areas[cell["master"]]
            added_count[kind] += 1
    for name, cell in synth.items():
        if name not in final:
            added["removed synthesized cells"] -= areas[cell["master"]]
            added_count["removed synthesized cells"] += 1
    print()
    print(f"{'added by the layout':28}  {'cells':>7}  {'um2':>9}")
    for kind in sorted(added, key=lambda kind: -abs(added[kind])):
        print(f"{kind:28}  {added_count[kind]:>7,}  {added[kind]:>9,.0f}")
    print(f"{'total':28}  {'':>7}  {sum(added.values()):>9,.0f}")


if __name__ == "__main__":
    main()
