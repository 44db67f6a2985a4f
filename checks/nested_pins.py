#!/usr/bin/env python3
# M4.W.3 markers of the top against nested SRAM supply pins

import argparse
import collections
import sys

from def_places import Layout

# Allow 1 nm, the resolution of the marker list
TOLERANCE = 0.001


def fail(message):
    print(f"nested_pins: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read size and M4 supply rectangles of each SRAM
def read_lef(path):
    macros = {}
    macro = pin = None
    supply = in_m4 = in_properties = False
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or words == ["END", "PROPERTYDEFINITIONS"]:
            in_properties = words[0] == "PROPERTYDEFINITIONS"
        elif in_properties:
            continue
        elif words[0] == "MACRO":
            macro = {"size": None, "origin": (0.0, 0.0), "rects": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin, supply, in_m4 = words[1], False, False
        elif pin and words[0] == "USE":
            supply = words[1] in ("POWER", "GROUND")
        elif pin and words[0] == "LAYER":
            in_m4 = words[1] == "M4"
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words == ["END"]:
            in_m4 = False
        elif pin and supply and in_m4:
            if words[0] != "RECT" or len(words) != 5:
                fail(f"{path}:{number}: unexpected M4 shape: {line.strip()}")
            macro["rects"].append(tuple(float(value) for value in words[1:]))
    for name, macro in macros.items():
        if macro["size"] is None or not macro["rects"]:
            fail(f"{path}: {name} has no SIZE or no M4 supply rectangles")
    return macros


# Read name, die area and the components of some cells from a DEF
def read_def(path, cells):
    try:
        layout = Layout(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not (layout.design and layout.units and layout.die):
        fail(f"{path}: no DESIGN, UNITS, rectangular DIEAREA or COMPONENTS")
    try:
        entries = layout.components(cells)
    except ValueError as error:
        fail(str(error))
    if entries is None:
        fail(f"{path}: no DESIGN, UNITS, rectangular DIEAREA or COMPONENTS")
    components = {}
    for name, cell, status, x, y, orient in entries:
        placed = status in ("FIXED", "PLACED", "COVER")
        components[name] = (cell, (*layout.microns((x, y)), orient) if placed else None)
    return layout.design, layout.microns(layout.die), components


# Map a point of a cell of the given size into its parent
def place(point, size, at, orient):
    x, y = point
    width, height = size
    local = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}
    if orient not in local:
        fail(f"unknown orientation {orient}")
    return at[0] + local[orient][0], at[1] + local[orient][1]


def place_rect(rect, size, at, orient, offset=(0.0, 0.0)):
    x1, y1 = place((rect[0] + offset[0], rect[1] + offset[1]), size, at, orient)
    x2, y2 = place((rect[2] + offset[0], rect[3] + offset[1]), size, at, orient)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def within(inner, outer):
    return (inner[0] >= outer[0] - TOLERANCE and inner[1] >= outer[1] - TOLERANCE
            and inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations")
    parser.add_argument("top_def")
    parser.add_argument("partition_defs", nargs="+")
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()

    macros = {}
    for path in args.lefs:
        macros.update(read_lef(path))
    print(f"nested_pins: SRAM views {', '.join(sorted(macros))}")

    # Collect SRAMs of each partition in its own coordinates
    partitions = {}
    for path in args.partition_defs:
        design, die, components = read_def(path, macros)
        srams = []
        for name, (cell, placement) in components.items():
            if placement is None:
                fail(f"{path}: SRAM {name} is not placed")
            size, origin = macros[cell]["size"], macros[cell]["origin"]
            outline = place_rect((0, 0) + size, size, placement[:2], placement[2])
            rects = [place_rect(rect, size, placement[:2], placement[2], origin)
                     for rect in macros[cell]["rects"]]
            srams.append((name, outline, rects))
        if not srams:
            fail(f"{path}: no SRAM of {', '.join(macros)}")
        partitions[design] = (die, srams)
        print(f"nested_pins: {design} holds {len(srams)} SRAMs")

    # Move every SRAM into top coordinates
    top_srams = []
    _, _, top_components = read_def(args.top_def, partitions)
    for instance, (cell, placement) in sorted(top_components.items()):
        if placement is None:
            fail(f"{args.top_def}: partition {instance} is not placed")
        die, srams = partitions[cell]
        size = (die[2] - die[0], die[3] - die[1])
        offset = (-die[0], -die[1])
        for name, outline, rects in srams:
            moved = [place_rect(rect, size, placement[:2], placement[2], offset) for rect in [outline] + rects]
            top_srams.append((f"{instance}/{name}", moved[0], moved[1:]))
        print(f"nested_pins: {instance} ({cell}) at {placement[0]:g} {placement[1]:g} {placement[2]}")
    if not top_srams:
        fail(f"{args.top_def}: no instance of {', '.join(partitions)}")

    # Read the markers, keeping M4.W.3 and counting the rest
    counts = collections.Counter()
    markers = []
    for number, line in enumerate(read(args.violations).splitlines(), 1):
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            box = tuple(float(value) for value in words[1:])
        except ValueError:
            fail(f"{args.violations}:{number}: unparsed line: {line[:80]}")
        counts[words[0]] += 1
        if words[0] == "M4.W.3":
            box = min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])
            markers.append((number, box))
    for rule, count in sorted(counts.items()):
        print(f"nested_pins: {rule:<16} {count:>7}")
    if not markers:
        fail(f"{args.violations}: no M4.W.3 marker")

    # Check each marker against the pins of the SRAM under it
    hits = collections.Counter()
    stray = []
    for number, box in markers:
        owner = next((name for name, outline, rects in top_srams
                      if within(box, outline) and any(within(box, rect) for rect in rects)), None)
        if owner:
            hits[owner.split("/")[0]] += 1
        else:
            stray.append((number, box))
    for instance, count in sorted(hits.items()):
        print(f"nested_pins: {instance:<16} {count:>7} markers on its SRAM supply pins")
    print(f"nested_pins: {len(markers) - len(stray)} of {len(markers)} M4.W.3 markers lie on an SRAM supply pin")
    for number, box in stray[:5]:
        print(f"nested_pins: line {number}: M4.W.3 {' '.join(f'{value:g}' for value in box)} is on no SRAM supply pin")
    if stray:
        fail(f"{len(stray)} of {len(markers)} M4.W.3 markers lie off the SRAM supply pins")
    print("nested_pins: PASS")


if __name__ == "__main__":
    main()
