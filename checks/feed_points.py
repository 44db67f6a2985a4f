#!/usr/bin/env python3
# Supply feed points of the top from the chip's M8 straps

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, default=40.0, help="pitch of the chip's M8 straps, um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)[1]

    # The chip's M8 straps cross the slice at a fixed pitch, and each crossing with an M7 strap feeds it
    rows = []
    y = die[1] + args.pitch / 2
    while y < die[3]:
        rows.append(round(y, 3))
        y += args.pitch
    lines = ["# Supply feed points where the chip's M8 straps, at a 40 um pitch, cross the top's M7 straps.",
             f"# Written by checks/feed_points.py from {args.def_file}; do not edit.", "", "[power]"]
    for net in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        name = net.split()[0]
        stripes = re.findall(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)", net)
        straps = sorted({float(x) / units for x in stripes})
        points = [f'["M7", {x:.3f}, {y:.3f}]' for x in straps for y in rows]
        lines.append(f"sources.{name} = [{', '.join(points)}]")
        print(f"feed_points: {name} fed at {len(points)} points, {len(straps)} straps by {len(rows)} rows")
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
