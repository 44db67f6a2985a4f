#!/usr/bin/env python3
# Cell targets of a level: SLVT share and hold buffer area

import argparse
import os
import re
import sys

from def_places import Layout
from lef_sizes import read_sizes

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Hold buffer area limits, as shares of the level's cell area
HOLD_LIMITS = {"pme_bank": 10.0, "pme_result": 10.0, "pme_top": 8.0}
SLVT_LIMIT = 32.0


def read_areas():
    paths = [os.path.join(PLATFORM, "lef", name) for name in os.listdir(os.path.join(PLATFORM, "lef"))
             if name.startswith("asap7sc7p5t_28_")]
    return {macro: width * height for macro, (width, height) in read_sizes(paths).items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$",
                        help="instance names of the hold buffers that repair inserts")
    args = parser.parse_args()

    print(f"checking {args.def_file} against the cell targets of {args.level}")
    sizes = read_areas()
    cells = Layout(args.def_file).masters()
    if not cells:
        print("FAIL  no cells read")
        return 1

    # Count logic cells, leaving out taps, fill and macros
    logic = [(name, master) for name, master in cells
             if master in sizes and not re.match(r"(TAPCELL|FILLER|DECAP)", master)]
    unknown = sorted({master for _, master in cells if master not in sizes} - {"fakeram_256x128", "fakeregfile_128x64", "pme_bank", "pme_result"})
    failures = 0
    if unknown:
        print(f"FAIL  masters without a LEF size: {unknown[:5]}")
        failures += 1
    slvt = sum(1 for _, master in logic if master.endswith("_SL"))
    slvt_share = 100.0 * slvt / len(logic)
    ok = slvt_share <= SLVT_LIMIT
    failures += not ok
    print(f"{'pass' if ok else 'FAIL'}  SLVT {slvt} of {len(logic)} cells, {slvt_share:.1f}% (at most {SLVT_LIMIT:.0f}%)")

    area = sum(sizes[master] for _, master in logic)
    hold = [(name, master) for name, master in logic if re.match(args.hold_pattern, name.split("/")[-1])]
    hold_area = sum(sizes[master] for _, master in hold)
    hold_share = 100.0 * hold_area / area
    limit = HOLD_LIMITS[args.level]
    ok = hold_share < limit
    failures += not ok
    print(f"{'pass' if ok else 'FAIL'}  hold buffers {len(hold)}, {hold_area:.1f} of {area:.1f} um2, {hold_share:.2f}% (under {limit:.0f}%)")

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
