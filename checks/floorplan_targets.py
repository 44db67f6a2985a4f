#!/usr/bin/env python3
# Floorplan and scan targets of a placed level

import argparse
import glob
import gzip
import os
import re
import sys

from def_places import Layout

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Pin sides and partition settings by level
LEVELS = {
    "pme_bank": {
        "sides": {"bc_*": "N", "rb_*": "N", "core_clk": "N", "core_rst_n": "N", "scan_*": "S", "ev_*": "E"},
        "top_layer": "M5",
        "supply_layer": "M5",
        "chains": {"core_clk": 4},
    },
    "pme_result": {
        "sides": {"rb_*": "N", "pk_*": "N", "rs_*": "N", "core_clk": "N", "core_rst_n": "N", "ev0_*": "W", "ev1_*": "W",
                  "ev2_*": "E", "ev3_*": "E", "vd_*": "S", "scan_*": "S"},
        "top_layer": "M5",
        "supply_layer": "M5",
        "chains": {"core_clk": 4},
    },
    "pme_top": {
        "sides": {"pl_*": "N", "axi_*": "N", "core_clk": "N", "axi_clk": "N", "core_rst_n": "N", "axi_rst_n": "N",
                  "vd_*": "S", "scan_*": "S", "pbi_*": "W", "pb_clk": "W", "pb_rst_n": "W", "pbo_*": "E"},
        "top_layer": "M7",
        "supply_layer": "M7",
        "chains": {"core_clk": 2, "axi_clk": 1, "pb_clk": 1},
    },
}

failures = []
pending = {}
level_name = None


def read_pending(path):
    # Rows of the project's own checks have keys without a colon
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""


def report(ok, what, item):
    key = f"floorplan.{level_name}.{item}"
    if ok:
        print(f"pass  {what}")
    elif key in pending:
        print(f"open  {what} (pending as {key}: {pending[key]})")
    else:
        print(f"FAIL  {what}")
        failures.append(what)


def read_make_settings(path):
    settings = {}
    inherited = {}
    for line in open(path):
        # Take an included file's values where this file sets none
        include = re.match(r"\s*include\s+(\S+)\s*$", line)
        if include:
            inherited.update(read_make_settings(include[1]))
            continue
        match = re.match(r"\s*([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and match[1] not in settings:
            settings[match[1]] = match[2].split("#")[0].strip()
    return {**inherited, **settings}


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    pin_edges = {}
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        pin = None
        for line in opener(path, "rt"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin_edges[macro] = []
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                current = words[1]
            elif macro and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                outputs.setdefault(macro, set()).add(current)
            elif macro and pin and words[0] == "RECT" and pin not in ("VDD", "VSS"):
                pin_edges[macro].append((float(words[1]) + float(words[3])) / 2)
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes, pin_edges, outputs


def read_def(path):
    layout = Layout(path)
    units = layout.units
    box = list(layout.microns(layout.die))
    rows = [(row.x / units, row.y / units, row.columns * row.step_x / units) for row in layout.rows() if row.lines == 1]
    core = [min(x for x, _, _ in rows), min(y for _, y, _ in rows), max(x + width for x, _, width in rows), max(y for _, y, _ in rows)]
    components = [(name, master, x / units, y / units, orient) if status else (name, master, None, None, None)
                  for name, master, status, x, y, orient in layout.components()]
    pins = {}
    for name, pin in layout.pins().items():
        if pin.status in ("PLACED", "FIXED"):
            shape = pin.rects[0] if pin.rects else None
            half = (abs(shape[3] - shape[1]) / 2 / units, abs(shape[4] - shape[2]) / 2 / units) if shape else (0, 0)
            pins[name] = (pin.x / units, pin.y / units, pin.layers, half)
    return box, core, components, pins, layout.nets()


def side_of(x, y, box, half=(0, 0)):
    # The edge that the pin shape touches, else the nearest one
    touching = [side for side, gap in (("W", x - half[0] - box[0]), ("E", box[2] - x - half[0]),
                                       ("S", y - half[1] - box[1]), ("N", box[3] - y - half[1])) if gap <= 0.001]
    if len(touching) == 1:
        return touching[0]
    distances = {"W": x - box[0], "E": box[2] - x, "S": y - box[1], "N": box[3] - y}
    return min(distances, key=distances.get)


def matches(name, pattern):
    base = name.split("[")[0]
    return re.fullmatch(pattern.replace("*", ".*"), base) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="the level's make settings (flow/LEVEL.mk)")
    parser.add_argument("--limits", help="the level's limits (signoff/LEVEL.limits.toml)")
    parser.add_argument("--views", nargs="*", help="LEFs of the partitions that the level places, in place of every view in build/")
    parser.add_argument("--max-utilization", type=float, default=70.0)
    parser.add_argument("--pending", default="signoff/pending", help="the list of open items")
    args = parser.parse_args()

    global level_name
    level_name = args.level
    read_pending(args.pending)
    level = LEVELS[args.level]
    settings = read_make_settings(args.settings or f"flow/{args.level}.mk")
    print(f"checking {args.def_file} against the targets of {args.level}")

    lefs = [os.path.join(PLATFORM, "lef", name) for name in os.listdir(os.path.join(PLATFORM, "lef"))
            if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")]
    lefs += args.views if args.views is not None else sorted(glob.glob("build/*/views/*.lef"))
    sizes, classes, pin_edges, lef_outputs = read_lef_sizes(lefs)
    box, core, components, pins, nets = read_def(args.def_file)
    row_height = 0.27
    core[3] += row_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"die {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"{len(components)} instances, {len(pins)} pins")

    # Every instance placed
    unplaced = [name for name, master, x, y, orient in components if x is None]
    report(not unplaced, f"every instance placed ({len(unplaced)} not)", "placed")

    # Cell and macro areas
    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    report(not unknown, f"every master has a LEF size ({', '.join(unknown[:5])})", "lef")
    halo = float(settings.get("MACRO_HALO", "0"))
    macros = [(name, master, x, y, orient) for name, master, x, y, orient in components
              if classes.get(master, "").startswith("BLOCK")]
    # Fill cells of a routed level are left out, since they only close the rows
    cells = [(name, master, x, y, orient) for name, master, x, y, orient in components
             if classes.get(master, "").startswith("CORE") and x is not None and not master.startswith("FILLER")]
    # Take the union of the macros with their halos, clipped to the core, since halos of stacked macros overlap
    keepouts = []
    for _, master, x, y, _ in macros:
        width, height = sizes[master]
        keepouts.append((max(x - halo, core[0]), max(y - halo, core[1]),
                         min(x + width + halo, core[2]), min(y + height + halo, core[3])))
    xs = sorted({edge for box in keepouts for edge in (box[0], box[2])})
    ys = sorted({edge for box in keepouts for edge in (box[1], box[3])})
    macro_keepout = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in keepouts):
                macro_keepout += (x1 - x0) * (y1 - y0)
    cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in cells if master in sizes)
    free_area = core_area - macro_keepout
    utilization = 100.0 * cell_area / free_area
    target = float(settings.get("CORE_UTILIZATION", "0"))
    print(f"cell area {cell_area:.1f} um2 in {free_area:.1f} um2 free of macros and halos: {utilization:.1f} %")
    report(target <= utilization <= args.max_utilization,
           f"utilization {utilization:.1f} % between the floorplan's {target:.0f} % and {args.max_utilization:.0f} %", "utilization")

    # Keep-outs around macros
    intruders = []
    for name, master, x, y, orient in cells:
        width, height = sizes.get(master, (0, 0))
        for _, macro_master, mx, my, _ in macros:
            mwidth, mheight = sizes[macro_master]
            if x < mx + mwidth + halo - 1e-3 and x + width > mx - halo + 1e-3 and \
               y < my + mheight + halo - 1e-3 and y + height > my - halo + 1e-3:
                intruders.append(name)
                break
    report(not intruders, f"no cell inside a macro's {halo} um halo ({len(intruders)} inside, such as {intruders[:3]})", "halo")

    # Macro pin edges face rows of cells, not the core's edge or another macro
    blocked = []
    reach = 2 * halo + 1.0
    boxes = [(mx, my, mx + sizes[m][0], my + sizes[m][1]) for _, m, mx, my, _ in macros]
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        edges = pin_edges.get(master) or []
        if not edges:
            continue
        pin_x = sum(edges) / len(edges)
        if orient in ("FN", "S", "MY"):
            pin_x = width - pin_x
        if pin_x < width / 2:
            strip = (x - reach, y, x, y + height)
        else:
            strip = (x + width, y, x + width + reach, y + height)
        outside = strip[0] < core[0] - 1e-3 or strip[2] > core[2] + 1e-3
        facing = [other for other in boxes if other != (x, y, x + width, y + height) and
                  other[0] < strip[2] - 1e-3 and other[2] > strip[0] + 1e-3 and
                  other[1] < strip[3] - 1e-3 and other[3] > strip[1] + 1e-3]
        if outside or facing:
            blocked.append(f"{name} {orient}")
    report(not blocked, f"every macro's pin edge faces rows of cells ({len(blocked)} not, such as {blocked[:3]})", "macro_pins")

    # Pin sides
    wrong = []
    for name, (x, y, _, half) in pins.items():
        for pattern, side in level["sides"].items():
            if matches(name, pattern):
                if side_of(x, y, box, half) != side:
                    wrong.append(f"{name} on {side_of(x, y, box, half)}, not {side}")
                break
    report(not wrong, f"signal pins on their planned edges ({len(wrong)} not, such as {wrong[:3]})", "pin_sides")

    # Supply pins and routing layers
    supply_layers = sorted({layer for name in ("VDD", "VSS") if name in pins for layer in pins[name][2]})
    report(supply_layers == [level["supply_layer"]], f"supply pins on {level['supply_layer']} ({supply_layers})", "supply_layer")
    report(settings.get("MAX_LAYER") == level["top_layer"],
           f"flow routes up to {level['top_layer']} (MAX_LAYER = {settings.get('MAX_LAYER')})", "top_layer")
    if args.limits:
        limit = re.search(r'top_layer\s*=\s*"(\w+)"', open(args.limits).read())
        report(bool(limit) and limit[1] == settings.get("MAX_LAYER"),
               f"flow's top layer equals the limits' ({limit[1] if limit else 'none'})", "limits_layer")

    # Scan chains: follow each scan_out back through buffers to its scan_in
    driver_of = {}
    masters = {name: master for name, master, *_ in components}
    output_pins = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if not pin.startswith("scan_out"):
                    driver_of[net] = ("PIN", pin)
            elif pin in output_pins or pin in lef_outputs.get(masters.get(instance), ()):
                driver_of[net] = (instance, pin)
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def back(net):
        # Step back through buffers and inverters on the scan path
        steps = 0
        while True:
            source = driver_of.get(net)
            if source is None:
                return None
            instance, pin = source
            master = masters.get(instance, "")
            if instance != "PIN" and re.match(r"(BUF|INV|HB)", master):
                net = net_of.get((instance, "A"))
                steps += 1
                if steps > 50:
                    return None
                continue
            return source

    def clock_of(instance):
        # Follow the clock pin back through buffers and clock gates to a port
        net = net_of.get((instance, "CLK"))
        for _ in range(60):
            source = driver_of.get(net)
            if source is None:
                return None
            driver, pin = source
            if driver == "PIN":
                return pin
            master = masters.get(driver, "")
            net = net_of.get((driver, "CLK" if master.startswith("ICG") else "A"))
        return None

    blocks = {name for name, master in masters.items() if classes.get(master, "").startswith("BLOCK") and not master.startswith("fake")}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    chained = []
    problems = []
    for name in sorted(pins):
        if not name.startswith("scan_out"):
            continue
        length = 0
        net = net_of.get(("PIN", name))
        seen = set()
        clocks = set()
        previous = None
        expected = name.replace("scan_out", "scan_in")
        while True:
            source = back(net)
            if source is None:
                problems.append(f"{name} breaks after {length} flops")
                break
            instance, pin = source
            if instance == "PIN":
                if pin != expected:
                    problems.append(f"{name} starts at {pin}, not {expected}")
                break
            if instance in blocks:
                # A partition's chain: its scan_in must come from the matching top port
                inner = back(net_of.get((instance, pin.replace("scan_out", "scan_in"))))
                if inner != ("PIN", expected):
                    problems.append(f"{name} passes {instance} from {inner}, not {expected}")
                length = -1
                break
            if instance in seen or instance not in scan_flops:
                problems.append(f"{name} reaches {instance} ({masters.get(instance)})")
                break
            seen.add(instance)
            clocks.add(clock_of(instance))
            # No chain ends on a synchronizer's first stage, whose output would reach a port
            if previous is None and re.search(r"reset\.stage1", instance):
                problems.append(f"{name} ends on a synchronizer's first stage {instance}")
            previous = instance
            length += 1
            net = net_of.get((instance, "SI"))
        if len(clocks) > 1:
            problems.append(f"{name} crosses clocks {sorted(str(clock) for clock in clocks)}")
        chained.append((name, length, sorted(str(clock) for clock in clocks)))
        for instance in seen:
            scan_flops.discard(instance)
    own = [(name, length, clocks) for name, length, clocks in chained if length >= 0]
    lengths = [length for _, length, _ in own]
    print("chains " + ", ".join(f"{name}: {length if length >= 0 else 'in a partition'}" for name, length, _ in chained))
    report(not problems, f"every chain runs from its scan_in to its scan_out on one clock ({problems[:3]})", "chains")
    by_clock = {}
    for _, length, clocks in own:
        if length > 0 and len(clocks) == 1:
            by_clock[clocks[0]] = by_clock.get(clocks[0], 0) + 1
    report(by_clock == level["chains"], f"chains by clock {level['chains']} ({by_clock})", "chain_clocks")
    report(not scan_flops, f"every scan flop is on a chain ({len(scan_flops)} are not)", "chain_flops")
    if args.level != "pme_top" and lengths:
        report(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})", "chain_balance")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
