#!/usr/bin/env python3
# DRC window coverage of sampled sign-off runs

import argparse
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict


def window_centres(folder):
    """Centres of the 10 um windows that one drc run checked, rounded to 0.1 um."""
    listed = os.path.join(folder, "windows.json")
    if os.path.exists(listed):
        return {tuple(centre) for centre in json.load(open(listed))}
    import klayout.db as db
    centres = set()
    for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cells()[0]
        union = db.DBox()
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty() and box.width() < 20 and box.height() < 20:
                union += box
        centres.add((round(union.center().x, 1), round(union.center().y, 1)))
    return centres


def drc_result(folder):
    """Windows run and on the die, and judged markers by rule, from the run's report."""
    check = json.load(open(os.path.join(folder, "report.json")))["checks"]["drc"]
    windows = None
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die.s (\d+) windows", note)
        if found:
            windows = (int(found.group(1)), int(found.group(2)))
    if windows is None:
        sys.exit(f"drc_windows: {folder} states no window count")
    judged = {}
    for item in check["items"]:
        if item["name"].startswith("rule/") and item["status"] != "pass":
            judged[item["name"][5:]] = int(re.match(r"(\d+)", item["text"]).group(1))
    return windows, judged


def main():
    parser = argparse.ArgumentParser(description="DRC windows covered over sampled sign-off runs")
    parser.add_argument("runs", nargs="+", help="LAYOUT:DRAW:FOLDER for each run, FOLDER holding report.json")
    args = parser.parse_args()

    # Read every run, grouped by layout
    layouts = defaultdict(list)
    for spec in args.runs:
        layout, draw, folder = spec.split(":", 2)
        windows, judged = drc_result(folder)
        centres = window_centres(folder)
        if len(centres) != windows[0]:
            sys.exit(f"drc_windows: {folder} ran {windows[0]} windows, {len(centres)} found")
        layouts[layout].append((draw, windows, judged, centres))
        print(f"drc_windows: {layout} draw {draw}: {windows[0]} of {windows[1]} windows, judged "
              f"{', '.join(f'{rule} {count}' for rule, count in sorted(judged.items())) or 'none'}", file=sys.stderr)

    # Tabulate the union of windows and the judged classes of each layout
    print("| Layout | Draws | Windows per draw | Windows checked at least once | Never checked | Judged markers |")
    print("|---|---|---|---|---|---|")
    for layout, runs in layouts.items():
        total = runs[0][1][1]
        union = set().union(*(run[3] for run in runs))
        rules = Counter()
        for run in runs:
            rules.update(run[2].keys())
        judged = ", ".join(f"{rule} in {count} of {len(runs)}" for rule, count in sorted(rules.items())) or "none"
        draws = ", ".join(run[0] for run in runs)
        print(f"| {layout} | {draws} | {runs[0][1][0]} of {total} | {len(union)} of {total} | {total - len(union)} | {judged} |")


if __name__ == "__main__":
    main()
