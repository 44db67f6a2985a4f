#!/usr/bin/env python3
# SRAM power of the sign-off power analysis against the static IR figures

import argparse
import csv
import sys
import tomllib

# Power per SRAM that the static IR budget assumes, in W
ASSUMED = {"fakeram_256x128": 2.0e-3, "fakeregfile_128x64": 0.9e-3}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def milliwatts(watts):
    text = f"{watts * 1e3:.2f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def added_power(config):
    """Power that a sign-off configuration adds to each instance of a macro ([power] macro_mw), in W."""
    with open(config, "rb") as file:
        settings = tomllib.load(file)
    return {cell: milliwatts_added * 1e-3 for cell, milliwatts_added in settings.get("power", {}).get("macro_mw", {}).items()}


def check(spec):
    # A table may name its sign-off configuration after an @, whose added macro power counts too
    path, _, config = spec.partition("@")
    added = added_power(config) if config else {}
    for cell, watts in added.items():
        print(f"macro_power: {path}: {config} adds {watts * 1e3:.3f} mW to each {cell}")
    faults = []
    powers = {cell: [] for cell in ASSUMED}
    try:
        with open(path, newline="") as table:
            rows = csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE)
            header = next(rows, None)
            if header != COLUMNS:
                return [f"{path}: header is {header}, not {' '.join(COLUMNS)}"]
            for number, row in enumerate(rows, 2):
                if len(row) != len(COLUMNS):
                    return [f"{path}:{number}: unparsed row: {' '.join(row)[:80]}"]
                if row[1] not in ASSUMED:
                    continue
                try:
                    total = float(row[5]) + added.get(row[1], 0.0)
                except ValueError:
                    return [f"{path}:{number}: unparsed power: {row[5]}"]
                powers[row[1]].append(total)
                if not total >= ASSUMED[row[1]]:
                    faults.append(f"{path}: {row[0]} ({row[1]}) has {total * 1e3:.3f} mW, "
                                  f"below {milliwatts(ASSUMED[row[1]])} mW")
    except OSError as error:
        return [f"cannot read {path}: {error.strerror}"]

    # Report each kind of SRAM
    for cell, values in powers.items():
        if values:
            print(f"macro_power: {path}: {cell} count {len(values)}, min {min(values) * 1e3:.3f} mW, "
                  f"mean {sum(values) / len(values) * 1e3:.3f} mW, assumed {milliwatts(ASSUMED[cell])} mW")
    if not any(powers.values()):
        faults.append(f"{path}: no row of {' or '.join(ASSUMED)}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--assumed", action="append", default=[], metavar="MASTER=WATTS",
                        help="assumed power of a kind of SRAM in place of the 1.0 GHz figure")
    args = parser.parse_args()
    for item in args.assumed:
        cell, watts = item.split("=")
        if cell not in ASSUMED:
            print(f"macro_power: FAIL, {cell} is not an SRAM of the slice")
            sys.exit(1)
        ASSUMED[cell] = float(watts)

    faults = []
    for path in args.tables:
        faults += check(path)
    for fault in faults:
        print(f"macro_power: FAIL, {fault}")
    if faults:
        sys.exit(1)
    print(f"macro_power: PASS, every SRAM at or above its assumed power in {len(args.tables)} files")


if __name__ == "__main__":
    main()
