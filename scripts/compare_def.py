#!/usr/bin/env python3
"""Metal-only check of a stepping: compares its routed DEF with the base's.

Usage: scripts/compare_def.py BASE_DEF STEPPING_DEF --lef TECH_LEF [--changed NETS_TSV]

Components (names, masters, places, orientation and status), pins, the
supply nets, the die and the rows must be identical. Nets are compared by
their pins and their wiring, and the layers of every wire and via that
differs are listed. With --changed, the nets whose pins changed must be
exactly the nets in the first column of that table.
"""

import argparse
import re
import sys

# Sections that end with END NAME and hold entries that start with '-'
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS")
FROZEN_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS")
FROZEN_STATEMENTS = ("DIEAREA", "ROW")


def read_def(path):
    """Statements outside sections by keyword, and each section's entries by name."""
    statements = {}
    sections = {}
    with open(path) as layout:
        lines = iter(layout)
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key in SECTIONS and not line.startswith("END"):
                entries = {}
                current = []
                for line in lines:
                    if line.startswith("END " + key):
                        break
                    text = line.strip()
                    if text.startswith("- ") and current:
                        add_entry(entries, current)
                        current = []
                    current.append(text)
                if current:
                    add_entry(entries, current)
                sections[key] = entries
            else:
                statements.setdefault(key, []).append(" ".join(words))
    return statements, sections


def add_entry(entries, lines):
    words = " ".join(lines).split()
    entries[words[1]] = words[2:]


def net_parts(words):
    """Pins of a net as a set, and its wiring as a set of statements."""
    pins = set()
    position = 0
    while position < len(words) and words[position] == "(":
        pins.add(" ".join(words[position + 1:position + 3]))
        position += 4
    statements = set()
    current = None
    for word in words[position:]:
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            if current:
                statements.add(" ".join(current))
            current = []
        elif word in ("+", ";"):
            if current:
                statements.add(" ".join(current))
            current = None
        elif current is not None:
            current.append(word)
    if current:
        statements.add(" ".join(current))
    return pins, statements


def lef_layers(path):
    """Layers in the technology's order, and the layers of each via."""
    order = []
    vias = {}
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            # LEF keywords are not case-sensitive (the kit writes "Via").
            key = words[0].upper()
            if key == "LAYER" and via is None and len(words) == 2:
                order.append(words[1])
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif key == "LAYER" and via is not None:
                vias[via].append(words[1])
            elif key == "END" and via is not None and words[1:2] == [via]:
                via = None
    return order, vias


def def_vias(sections):
    vias = {}
    for name, words in sections.get("VIAS", {}).items():
        if "LAYERS" in words:
            start = words.index("LAYERS") + 1
            vias[name] = words[start:start + 3]
        else:
            vias[name] = [words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")]
    return vias


def statement_layers(statement, vias):
    words = statement.split()
    layers = set()
    if not words:
        return layers
    if statement.count("(") >= 2 or "RECT" in words:
        layers.add(words[0])
    for word in words:
        if word in vias:
            layers.update(vias[word])
    if not layers:
        layers.add(words[0])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("stepping")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--changed")
    arguments = parser.parse_args()

    base_statements, base = read_def(arguments.base)
    new_statements, new = read_def(arguments.stepping)
    order, vias = lef_layers(arguments.lef)
    vias.update(def_vias(base))
    vias.update(def_vias(new))
    failures = []

    # Base layers, pins and grid
    for key in FROZEN_STATEMENTS:
        if base_statements.get(key) != new_statements.get(key):
            failures.append(f"{key} statements differ")
    for key in FROZEN_SECTIONS:
        was = base.get(key, {})
        now = new.get(key, {})
        gone = sorted(set(was) - set(now))
        added = sorted(set(now) - set(was))
        differ = sorted(name for name in set(was) & set(now) if was[name] != now[name])
        if gone or added or differ:
            failures.append(f"{key}: {len(gone)} gone, {len(added)} new, {len(differ)} changed")
            for name in (gone + added + differ)[:10]:
                failures.append(f"  {name}: {' '.join(was.get(name, ['(none)']))} -> {' '.join(now.get(name, ['(none)']))}")
        else:
            print(f"{key.lower():12s}{len(was)} entries, identical")
    for key in FROZEN_STATEMENTS:
        if base_statements.get(key) == new_statements.get(key):
            print(f"{key.lower():12s}{len(base_statements.get(key, []))} entries, identical")
    for key in sorted(set(base_statements) | set(new_statements)):
        if key not in FROZEN_STATEMENTS and base_statements.get(key) != new_statements.get(key):
            print(f"note: {key} statements differ, which changes no mask")

    # Nets by pins and wiring
    was = base.get("NETS", {})
    now = new.get("NETS", {})
    repinned = set()
    rewired = {}
    for name in set(was) | set(now):
        old_pins, old_wires = net_parts(was.get(name, []))
        new_pins, new_wires = net_parts(now.get(name, []))
        if old_pins != new_pins or name not in was or name not in now:
            repinned.add(name)
        if old_wires != new_wires:
            rewired[name] = set()
            for statement in old_wires ^ new_wires:
                rewired[name] |= statement_layers(statement, vias)
    print(f"nets        {len(was)} in the base, {len(now)} in the stepping, {len(repinned)} with changed pins")

    if arguments.changed:
        with open(arguments.changed) as table:
            listed = {line.split("\t")[0] for line in table.read().splitlines()[1:] if line.strip()}
        if listed != repinned:
            failures.append(f"nets with changed pins differ from {arguments.changed}: "
                            f"{len(repinned - listed)} not listed, {len(listed - repinned)} listed but unchanged")
            for name in sorted(repinned ^ listed)[:10]:
                failures.append(f"  {name}")
        else:
            print(f"            exactly the {len(listed)} nets that the change lists")

    def layer_list(layers):
        return " ".join(sorted(layers, key=lambda layer: order.index(layer) if layer in order else len(order))) or "none"

    edited = {name: layers for name, layers in rewired.items() if name in repinned}
    others = {name: layers for name, layers in rewired.items() if name not in repinned}
    print(f"wiring      {len(rewired)} nets rewired: {len(edited)} with changed pins, on "
          f"{layer_list(set().union(*edited.values()))}")
    print(f"            {len(others)} other nets moved by the router, on {layer_list(set().union(*others.values()))}")
    for name in sorted(others):
        print(f"              {name}: {layer_list(others[name])}")
    touched = set().union(*rewired.values())
    print(f"layers      {layer_list(touched)} changed; every other layer as in the base")

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print("compare: not a metal-only change of the base")
        return 1
    print("compare: a metal-only change of the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
