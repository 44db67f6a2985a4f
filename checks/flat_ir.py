#!/usr/bin/env python3
# Flat supply network of the slice for the static IR check

import argparse
import os
import re
import sys
import tomllib

from def_places import Layout, place_of, statements
from lef_sizes import read_sizes

ORIENTS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
FLIPS = {flips: name for name, flips in ORIENTS.items()}
FILLER = re.compile(r"^FILLER")
RECT = re.compile(r"RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def fail(message):
    print(f"flat_ir: FAIL, {message}")
    sys.exit(1)


def section(layout, name):
    body = layout.section(name)
    if body is None:
        fail(f"no {name} section in {layout.path}")
    return body


# Name, master and place of a component statement
def read_component(statement, path):
    place = place_of(statement)
    if not place or place[0] not in ("PLACED", "FIXED"):
        fail(f"unplaced or unparsed component in {path}: {statement[:80]}")
    return (*statement.split()[1:3], *place[1:])


def read_powers(path, scale, macro_powers, macro_floors):
    powers = {}
    floored = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"unexpected header in {path}")
        column = header.index("total_w")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            watts = macro_powers.get(fields[1], float(fields[column]))
            if fields[1] in macro_floors:
                floored.setdefault(fields[1], []).append(watts)
                watts = max(watts, macro_floors[fields[1]])
            if watts > 0:
                powers[fields[0]] = watts * scale

    # Say how many macros stand at their floor rather than at their own power
    for master, figures in sorted(floored.items()):
        below = [watts for watts in figures if watts < macro_floors[master]]
        if below:
            print(f"flat_ir: {path}: {len(below)} of {len(figures)} {master} below {macro_floors[master] * 1e3:.2f} mW "
                  f"({min(below) * 1e3:.3f} to {max(below) * 1e3:.3f} mW), taken at {macro_floors[master] * 1e3:.2f} mW")
        else:
            print(f"flat_ir: {path}: every {master} at or above {macro_floors[master] * 1e3:.2f} mW "
                  f"(lowest {min(figures) * 1e3:.3f} mW), taken at its own power")
    return powers


def plain(name):
    return name.replace("\\", "")


# Shapes of each supply net, with the straps of one layer kept apart
def read_wires(layout, layer_of_straps):
    try:
        wires = layout.special_shapes()
    except ValueError as error:
        fail(str(error))
    if wires is None:
        fail(f"no SPECIALNETS section in {layout.path}")
    straps = {net: [(width, x0, y0, x1, y1) for layer, width, kind, x0, y0, x1, y1, via in shapes
                    if layer == layer_of_straps and kind == "STRIPE" and x1 is not None]
              for net, shapes in wires.items()}
    return wires, straps


def on_strap(x, y, straps):
    for width, x0, y0, x1, y1 in straps:
        if x0 == x1 and abs(x - x0) <= width / 2 and min(y0, y1) <= y <= max(y0, y1):
            return True
        if y0 == y1 and abs(y - y0) <= width / 2 and min(x0, x1) <= x <= max(x0, x1):
            return True
    return False


# Placement of a partition instance in the top
class Placement:
    def __init__(self, name, master, x, y, orient, width, height):
        if orient not in ORIENTS:
            fail(f"{name} is placed {orient}, which the check does not transform")
        self.name, self.master = name, master
        self.x, self.y, self.width, self.height = x, y, width, height
        self.flip_x, self.flip_y = ORIENTS[orient]

    def point(self, x, y):
        return (self.x + (self.width - x if self.flip_x else x),
                self.y + (self.height - y if self.flip_y else y))

    def corner(self, x, y, width, height):
        return self.point(x + width if self.flip_x else x, y + height if self.flip_y else y)

    def orient(self, orient):
        if orient not in ORIENTS:
            fail(f"cell orientation {orient} in {self.master}")
        flip_x, flip_y = ORIENTS[orient]
        return FLIPS[(flip_x ^ self.flip_x, flip_y ^ self.flip_y)]

    def contains(self, x, y):
        return self.x <= x <= self.x + self.width and self.y <= y <= self.y + self.height


# Via definitions of a partition, renamed; a mirrored partition needs them centred
def partition_vias(body, master, path):
    renamed = {}
    lines = []
    for statement in statements(body):
        found = re.match(r"- (\S+) (.*)", statement)
        if not found:
            fail(f"unparsed via in {path}: {statement[:80]}")
        name, rest = found.groups()
        rects = {tuple(map(int, rect)) for rect in RECT.findall(rest)}
        mirrored = {(-x1, -y1, -x0, -y0) for x0, y0, x1, y1 in rects}
        if "ORIGIN" in rest or "OFFSET" in rest or rects != mirrored:
            fail(f"via {name} of {path} is not centred")
        renamed[name] = f"{master}_{name}"
        lines.append(f"- {renamed[name]} {rest}")
    return renamed, lines


# Vias of the technology LEF that a mirrored partition may keep: those centred on their origin
def read_tech_vias(path):
    centred = set()
    name = None
    rects = set()
    for line in open(path):
        words = line.split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            name = words[1]
            rects = set()
        elif name and words[:1] == ["RECT"]:
            rects.add(tuple(round(float(value) * 1000) for value in words[1:5]))
        elif name and words[:2] == ["END", name]:
            if rects and rects == {(-x1, -y1, -x0, -y0) for x0, y0, x1, y1 in rects}:
                centred.add(name)
            name = None
    if not centred:
        fail(f"no centred via read from {path}")
    return centred


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--partition", action="append", required=True, metavar="MASTER=DEF",
                        help="routed DEF of a partition")
    parser.add_argument("--power", action="append", required=True, metavar="LEVEL=TSV",
                        help="instance powers of a level")
    parser.add_argument("--lefs", required=True, help="cell and macro LEFs, space separated")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, whose vias a DEF may use undeclared")
    parser.add_argument("--feed", required=True, help="feed points of the top")
    parser.add_argument("--volts", type=float, required=True, help="supply of the powers' corner")
    parser.add_argument("--partition-scale", type=float, default=1.0,
                        help="factor on every partition's power")
    parser.add_argument("--macro-power", action="append", default=[], metavar="MASTER=WATTS",
                        help="power of every instance of a macro in place of its own")
    parser.add_argument("--macro-floor", action="append", default=[], metavar="MASTER=WATTS",
                        help="least power of every instance of a macro, which replaces a lower figure of its own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    os.makedirs(args.out, exist_ok=True)
    sizes = read_sizes(args.lefs.split())
    tech_vias = read_tech_vias(args.tech_lef)
    macro_powers = {master: float(watts) for master, watts in (item.split("=") for item in args.macro_power)}
    level_powers = dict(item.split("=") for item in args.power)
    partition_defs = dict(item.split("=") for item in args.partition)
    for master, watts in macro_powers.items():
        print(f"flat_ir: every {master} taken at {watts * 1e3:.2f} mW")
    macro_floors = {master: float(watts) for master, watts in (item.split("=") for item in args.macro_floor)}
    for master, watts in macro_floors.items():
        print(f"flat_ir: every {master} taken at {watts * 1e3:.2f} mW or its own figure, whichever is higher")

    # Read the top
    top = Layout(args.top)
    units = top.units
    header = top.header()
    top_vias = statements(section(top, "VIAS"))
    top_components = statements(section(top, "COMPONENTS"))
    top_pins = statements(section(top, "PINS"))
    top_special = section(top, "SPECIALNETS")
    top_wires, top_straps = read_wires(top, "M7")
    del top
    nets = sorted(top_wires)
    lower_vias = {statement.split()[1] for statement in top_vias
                  if re.search(r"LAYERS M5 V5 M6|RECT M5 .*RECT M6", statement)}

    # Read each partition once
    vias = list(top_vias)
    loaded = {}
    for master, path in partition_defs.items():
        layout = Layout(path)
        if not layout.die or layout.die[0] or layout.die[1]:
            fail(f"the die of {path} does not start at the origin")
        renamed, lines = partition_vias(section(layout, "VIAS"), master, path)
        vias.extend(lines)
        loaded[master] = {
            "size": layout.die[2:],
            "vias": renamed,
            "components": statements(section(layout, "COMPONENTS")),
            "wires": read_wires(layout, "M5"),
            "powers": read_powers(level_powers[master], args.partition_scale, macro_powers, macro_floors),
        }

    # Keep the top's own cells, less fill, and find the partitions
    components = []
    placements = []
    for statement in top_components:
        name, master, x, y, orient = read_component(statement, args.top)
        if master in partition_defs:
            placements.append(Placement(name, master, x, y, orient, *loaded[master]["size"]))
        elif not FILLER.match(master):
            components.append(statement)
    if not placements:
        fail(f"no partition instance in {args.top}")

    # Take the top's own powers
    names = {plain(statement.split()[1]): statement.split()[1] for statement in components}
    power_lines = []
    for name, watts in read_powers(level_powers["pme_top"], 1.0, macro_powers, macro_floors).items():
        if any(name == placement.name for placement in placements):
            continue
        if name not in names:
            fail(f"{name} has power but is not in {args.top}")
        power_lines.append(f"{names[name]}\t{watts!r}")

    # Move each partition's cells, macros and grid to its place
    wires = {net: [] for net in nets}
    areas = []
    for placement in placements:
        part = loaded[placement.master]
        path = partition_defs[placement.master]
        placed = set()
        for statement in part["components"]:
            name, master, x, y, orient = read_component(statement, path)
            if FILLER.match(master):
                continue
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = (round(size * units) for size in sizes[master])
            left, bottom = placement.corner(x, y, width, height)
            flat = f"{placement.name}/{name}"
            components.append(f"- {flat} {master} + FIXED ( {left} {bottom} ) {placement.orient(orient)}")
            placed.add(plain(name))
            watts = part["powers"].get(plain(name))
            if watts is not None:
                power_lines.append(f"{flat}\t{watts!r}")
            elif master in macro_floors:
                fail(f"{name} ({master}) of {path} has no power in {level_powers[placement.master]}")
        missing = [name for name in part["powers"] if name not in placed]
        if missing:
            fail(f"{len(missing)} powered instances of {placement.master} are not in {path}, first {missing[0]}")

        shapes, straps = part["wires"]
        if sorted(shapes) != nets:
            fail(f"{path} has supply nets {sorted(shapes)}, the top {nets}")
        for net in nets:
            for layer, width, kind, x0, y0, x1, y1, via in shapes[net]:
                start = placement.point(x0, y0)
                line = f"NEW {layer} {width} + SHAPE {kind} ( {start[0]} {start[1]} )"
                if x1 is not None:
                    end = placement.point(x1, y1)
                    line += f" ( {end[0]} {end[1]} )"
                if via is not None:
                    if via in part["vias"]:
                        line += f" {part['vias'][via]}"
                    elif via in tech_vias:
                        line += f" {via}"
                    else:
                        fail(f"unknown via {via} in {path}")
                wires[net].append(line)

            # Every M5 to M6 via of the top over the partition must land on one of its straps
            moved = []
            for width, x0, y0, x1, y1 in straps[net]:
                moved.append((width, *placement.point(x0, y0), *placement.point(x1, y1)))
            joins = [(x0, y0) for layer, width, kind, x0, y0, x1, y1, via in top_wires[net]
                     if via in lower_vias and placement.contains(x0, y0)]
            astray = [point for point in joins if not on_strap(*point, moved)]
            if not joins or astray:
                fail(f"{placement.name} {net}: {len(astray)} of {len(joins)} M5-M6 vias of the top miss its straps")
            print(f"flat_ir: {placement.name} {net} joined to the top's M6 straps by {len(joins)} vias")

        total = sum(part["powers"].values())
        areas.append(placement.name)
        print(f"flat_ir: {placement.name} ({placement.master}) flattened with {len(placed)} cells "
              f"and {total * 1e3:.1f} mW")

    # Join the partitions' shapes to the top's supply nets
    special = []
    for statement in statements(top_special):
        net = re.match(r"- (\S+)", statement)[1]
        special.append(f"    {statement}\n      " + "\n      ".join(wires[net]) + " ;")

    # Keep the supply ports only
    pins = [f"    {statement} ;" for statement in top_pins if re.search(r"\+ USE (POWER|GROUND)", statement)]

    with open(os.path.join(args.out, "flat.def"), "w") as file:
        file.write(header)
        file.write(f"VIAS {len(vias)} ;\n" + "".join(f"    {via} ;\n" for via in vias) + "END VIAS\n")
        file.write(f"COMPONENTS {len(components)} ;\n" + "".join(f"    {line} ;\n" for line in components)
                   + "END COMPONENTS\n")
        file.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
        file.write(f"SPECIALNETS {len(special)} ;\n" + "\n".join(special) + "\nEND SPECIALNETS\n")
        file.write("END DESIGN\n")
    with open(os.path.join(args.out, "power.tsv"), "w") as file:
        file.write("\n".join(power_lines) + "\n")
    with open(os.path.join(args.out, "areas.txt"), "w") as file:
        file.write("\n".join(areas) + "\n")

    # Write the feed points as voltage sources, each on an M7 strap of its net
    feed = tomllib.load(open(args.feed, "rb"))["power"]["sources"]
    for net in nets:
        if not feed.get(net):
            fail(f"no feed points for {net} in {args.feed}")
        straps = top_straps[net]
        widths = {strap[0] for strap in straps}
        if len(widths) != 1:
            fail(f"M7 straps of {net} in {len(widths)} widths in {args.top}")
        size = widths.pop() / units
        astray = [point for point in feed[net]
                  if point[0] != "M7" or not on_strap(point[1] * units, point[2] * units, straps)]
        if astray:
            fail(f"{len(astray)} feed points of {net} are off its M7 straps, first {astray[0]}")
        volts = 0.0 if re.search(rf"- {net} .*\+ USE GROUND", top_special) else args.volts
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as file:
            file.write("".join(f"{x:.3f},{y:.3f},{size:.3f},{volts}\n" for _, x, y in feed[net]))
        print(f"flat_ir: {net} fed at {volts} V at {len(feed[net])} points on M7")

    total = sum(float(line.split("\t")[1]) for line in power_lines)
    print(f"flat_ir: {len(components)} cells and macros, {total * 1e3:.1f} mW in all, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, IndexError, TypeError, tomllib.TOMLDecodeError) as error:
        fail(f"{type(error).__name__}: {error}")
