#!/usr/bin/env python3
"""Abstract of a macro, as read back from its LEF, against the DEF of its layout."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Pin placement: (x, y) offset of a shape's corner after orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL DEF: no {name} section")
    return text[start:end]


def def_pins(text, units):
    pins = {}
    for entry in def_section(text, "PINS").split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        ports = re.split(r"\+ PORT", entry)
        for port in ports if len(ports) > 1 else [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                shapes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        pins[name] = (direction.group(1) if direction else "", sorted(shapes))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes", help="table written by scripts/handoff_lef_check.tcl")
    parser.add_argument("def_file")
    parser.add_argument("--tolerance-um", type=float, default=0.001)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    size = None
    lef_pins = defaultdict(lambda: ["", []])
    obstructions = defaultdict(list)
    for row in Path(arguments.shapes).read_text().splitlines():
        field = row.split("\t")
        if field[0] == "size":
            size = (field[1], field[2], float(field[3]), float(field[4]))
        elif field[0] == "pin":
            lef_pins[field[1]][0] = field[2]
            lef_pins[field[1]][1].append((field[4], *map(float, field[5:9])))
        elif field[0] == "obstruction":
            obstructions[field[1]].append(tuple(map(float, field[2:6])))
        else:
            sys.exit(f"FAIL {arguments.shapes}: unparsed line {row!r}")
    if size is None:
        sys.exit(f"FAIL {arguments.shapes}: no macro size")

    text = Path(arguments.def_file).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    pins = def_pins(text, units)
    tolerance = arguments.tolerance_um

    say(f"Abstract {arguments.shapes} against {arguments.def_file}, tolerance {tolerance:g} um")
    say()
    say(f"{'Check':34} {'LEF':>22} {'DEF':>22}  Result")

    def compare(check, ours, theirs, same):
        result = "ok" if same else "MISMATCH"
        if not same:
            failures.append(f"{check}: LEF {ours}, DEF {theirs}")
        say(f"{check:34} {ours:>22} {theirs:>22}  {result}")

    width, height = die[2] - die[0], die[3] - die[1]
    compare("macro class", size[1], "BLOCK", size[1] == "BLOCK")
    compare("width (um)", f"{size[2]:.3f}", f"{width:.3f}", abs(size[2] - width) <= tolerance)
    compare("height (um)", f"{size[3]:.3f}", f"{height:.3f}", abs(size[3] - height) <= tolerance)
    compare("pins", str(len(lef_pins)), str(len(pins)), set(lef_pins) == set(pins))

    moved = []
    layers_wrong = []
    directions_wrong = []
    for name in sorted(set(lef_pins) & set(pins)):
        direction, lef_shapes = lef_pins[name]
        def_direction, def_shapes = pins[name]
        if def_direction != direction:
            directions_wrong.append(name)
        lef_layers = sorted({shape[0] for shape in lef_shapes})
        def_layers = sorted({shape[0] for shape in def_shapes})
        if lef_layers != def_layers:
            layers_wrong.append(f"{name} {lef_layers} against {def_layers}")
            continue
        remaining = list(def_shapes)
        for shape in sorted(lef_shapes):
            match = next((other for other in remaining if other[0] == shape[0] and
                          all(abs(a - b) <= tolerance for a, b in zip(shape[1:], other[1:]))), None)
            if match is None:
                moved.append(f"{name} {shape[0]} ({shape[1]:.3f}, {shape[2]:.3f}) ({shape[3]:.3f}, {shape[4]:.3f})")
                break
            remaining.remove(match)
        else:
            if remaining:
                moved.append(f"{name}: {len(remaining)} DEF shapes without a LEF shape")
    layer_count = defaultdict(int)
    for name, (_, shapes) in pins.items():
        for layer in {shape[0] for shape in shapes}:
            layer_count[layer] += 1
    compare("pin directions", f"{len(directions_wrong)} differ", "", not directions_wrong)
    compare("pin layers", f"{len(layers_wrong)} differ", ", ".join(f"{layer} {count}" for layer, count in sorted(layer_count.items())),
            not layers_wrong)
    compare("pin shapes", f"{len(moved)} differ", f"{sum(len(shapes) for _, shapes in pins.values())} shapes", not moved)
    for entry in (directions_wrong + layers_wrong + moved)[:10]:
        say(f"    {entry}")

    # Every layer that the layout routes on must be blocked in the abstract, inside the outline
    nets = text[text.find("\nNETS "):text.find("\nEND NETS")]
    routed = sorted(set(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets)), key=lambda layer: int(layer[1:]))
    unblocked = [layer for layer in routed if layer not in obstructions]
    compare("routed layers blocked", ", ".join(sorted(obstructions, key=lambda name: (len(name), name))),
            ", ".join(routed), not unblocked)
    outside = [(layer, box) for layer, boxes in obstructions.items() for box in boxes
               if box[0] < die[0] - tolerance or box[1] < die[1] - tolerance or
               box[2] > die[2] + tolerance or box[3] > die[3] + tolerance]
    compare("obstructions inside outline", f"{sum(map(len, obstructions.values()))} boxes", f"{len(outside)} outside", not outside)
    say()

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"{'FAIL' if failures else 'PASS'} abstract {size[0]}: {len(lef_pins)} pins, {len(failures)} failures")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
