#!/usr/bin/env python3
# Spare cell inventory of a routed level

import argparse
import collections
import math
import os
import re
import sys

from def_places import Layout
from lef_sizes import read_sizes

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Cells of a complete group, by kind
GROUP = {"flop": 1, "nand2": 2, "nor2": 2, "and2": 1, "or2": 1, "aoi21": 1, "oai21": 1,
         "ao22": 1, "inv": 2, "buf": 1, "tie": 1}
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--reach", type=float, default=20.0, help="um from every logic cell to a group")
    parser.add_argument("--slack", type=float, default=1.25,
                        help="factor on the reach that a cell moved by later repair may take")
    parser.add_argument("--share", type=float, default=0.0, help="least share of the level's cells in spares, in %")
    parser.add_argument("--strip", type=float, default=0.0, help="width of the pass-through strips at each side, um")
    parser.add_argument("--near", default="", help="instance prefix of logic that needs --near-groups groups")
    parser.add_argument("--near-groups", type=int, default=0)
    parser.add_argument("--used", action="store_true", help="list spares whose inputs left their tie net")
    args = parser.parse_args()

    print(f"checking the spares of {args.def_file} ({args.level})")
    layout = Layout(args.def_file)
    components = layout.components()
    nets = layout.nets()
    if not components or nets is None or not layout.die:
        print("FAIL  no components, nets or die area read")
        return 1
    paths = [os.path.join(PLATFORM, "lef", name) for name in os.listdir(os.path.join(PLATFORM, "lef"))
             if name.startswith("asap7sc7p5t_28_")]
    sizes = read_sizes(paths)
    failures = 0

    # Sort the cells into spare groups and logic
    groups = collections.defaultdict(list)
    logic = []
    for name, master, status, x, y, orient in components:
        if master not in sizes or PHYSICAL.match(master):
            continue
        width, height = sizes[master]
        centre = (x / layout.units + width / 2, y / layout.units + height / 2)
        found = SPARE.match(name)
        if found:
            groups[int(found[1])].append((found[2], name, master, centre))
        else:
            logic.append((name, master, centre))
    cells = len(logic) + sum(len(members) for members in groups.values())
    if not groups:
        print("FAIL  no spare groups")
        return 1

    # Check each group's cells and that every input of an unused spare is on its tie net
    pins_of = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of[inst].append((pin, net))
    incomplete = []
    used = []
    for index, members in sorted(groups.items()):
        kinds = collections.Counter(kind for kind, *_ in members)
        if kinds != collections.Counter(GROUP):
            incomplete.append((index, dict(kinds)))
        tie = f"spare_{index:03d}_tie"
        for kind, name, master, centre in members:
            if kind == "tie":
                continue
            inputs = [(pin, net) for pin, net in pins_of[name] if pin not in ("Y", "QN", "CLK", "SE", "SI")]
            if any(net != tie for pin, net in inputs):
                used.append((name, master, centre))
    ok = not incomplete
    failures += not ok
    print(f"{'pass' if ok else 'FAIL'}  {len(groups)} groups, {len(incomplete)} not complete"
          + (f": {incomplete[:3]}" if incomplete else ""))

    # Report the inventory
    spare_cells = [(name, master) for members in groups.values() for _, name, master, _ in members]
    area = sum(sizes[master][0] * sizes[master][1] for _, master in spare_cells)
    logic_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in logic)
    share = 100.0 * len(spare_cells) / cells
    print(f"info  {len(spare_cells)} spare cells of {cells}, {share:.2f}%, {area:.1f} um2 "
          f"({100.0 * area / (area + logic_area):.2f}% of the cell area)")
    for master, count in sorted(collections.Counter(master for _, master in spare_cells).items()):
        print(f"info  {count:5d} {master}")
    if args.share:
        ok = share >= args.share
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  spare share {share:.2f}% of the cells (at least {args.share}%)")

    # Measure each logic cell's distance to the nearest group outside the pass-through strips
    centres = {}
    for index, members in groups.items():
        xs = [centre[0] for *_, centre in members]
        ys = [centre[1] for *_, centre in members]
        centres[index] = (sum(xs) / len(xs), sum(ys) / len(ys))
    die_x0, die_x1 = layout.die[0] / layout.units, layout.die[2] / layout.units
    reach = args.reach
    bucket = reach
    buckets = collections.defaultdict(list)
    for index, (x, y) in centres.items():
        buckets[(int(x // bucket), int(y // bucket))].append((x, y))

    def nearest(x, y):
        best = math.inf
        column, row = int(x // bucket), int(y // bucket)
        for ring in range(0, 64):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for u, v in buckets.get((i, j), ()):
                        best = min(best, math.hypot(u - x, v - y))
            if best <= ring * bucket:
                break
        return best

    reached = [cell for cell in logic if not args.strip or die_x0 + args.strip <= cell[2][0] <= die_x1 - args.strip]
    distances = sorted((nearest(*centre), name) for name, _, centre in reached)
    within = sum(1 for distance, _ in distances if distance <= reach)
    farthest, farthest_name = distances[-1]
    ok = farthest <= reach * args.slack
    failures += not ok
    print(f"{'pass' if ok else 'FAIL'}  {within} of {len(reached)} logic cells within {reach:g} um of a group, "
          f"the farthest {farthest:.1f} um ({farthest_name}, at most {reach * args.slack:.1f})")

    # Count the groups within reach of the named logic
    if args.near:
        near = [centre for name, _, centre in logic if name.startswith(tuple(args.near.split(",")))]
        count = sum(1 for x, y in centres.values()
                    if any(math.hypot(x - u, y - v) <= reach for u, v in near))
        ok = bool(near) and count >= args.near_groups
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  {count} groups within {reach:g} um of {args.near} "
              f"({len(near)} cells, at least {args.near_groups})")

    # List the spares that a change took
    if args.used or used:
        print(f"info  {len(used)} spares with an input off their tie net")
        for name, master, (x, y) in used:
            print(f"info  used {name} {master} at ({x:.2f}, {y:.2f})")

    print("spare_inventory: " + ("PASS" if not failures else f"FAIL, {failures} checks"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
