#!/usr/bin/env python3
"""Signal wires that run along the ring margin of a routed DEF.

The margin between the core (the extent of the rows) and the die edge holds
the power ring and the pins' stubs, which cross it. A signal wire that runs
along an edge inside the margin for more than 3 um fails. Shorter jogs are
where the router reaches a pin's shape off its track, and belong to the stub.
"""
import re
import sys

def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ring_margin.py ROUTED.def")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"ring margin: FAIL {error}")
    if "\nNETS " not in text or "END NETS" not in text:
        sys.exit("ring margin: FAIL the DEF has no nets")

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit("ring margin: FAIL no rows in the DEF")
    west = min(int(row[1]) for row in rows)
    south = min(int(row[2]) for row in rows)
    east = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    # Row height from the spacing of the row origins
    heights = sorted({int(row[2]) for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    north = max(int(row[2]) for row in rows) + row_height

    nets = text[text.index("\nNETS "):text.index("END NETS")]
    least = 3 * units
    found = []
    for net in re.split(r"\n\s*- ", nets)[1:]:
        name = net.split()[0]
        for segment in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            layer = segment.split()[0]
            previous = None
            for x, y in points:
                x = int(x) if x != "*" else previous[0]
                y = int(y) if y != "*" else previous[1]
                if previous is not None:
                    x0, y0 = previous
                    along_west_east = x == x0 and (x < west or x > east) and abs(y - y0) > least
                    along_south_north = y == y0 and (y < south or y > north) and abs(x - x0) > least
                    if along_west_east or along_south_north:
                        found.append((name, layer, x0, y0, x, y))
                previous = (x, y)

    def um(value):
        return value / units

    print(f"ring margin: core {um(west):.2f} {um(south):.2f} {um(east):.2f} {um(north):.2f}, "
          f"die {um(die[2]):.2f} x {um(die[3]):.2f} um")
    for name, layer, x0, y0, x, y in found[:20]:
        print(f"ring margin: FAIL {name} on {layer} runs from ({um(x0):.2f}, {um(y0):.2f}) "
              f"to ({um(x):.2f}, {um(y):.2f}) um in the margin")
    if found:
        print(f"ring margin: FAIL {len(found)} signal wires run along the margin")
        sys.exit(1)
    print("ring margin: passed, no signal wire runs along the margin")

if __name__ == "__main__":
    main()
