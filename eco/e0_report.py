# Report of the E0 change

import argparse
import collections
import re
import sys

arguments = argparse.ArgumentParser()
arguments.add_argument("--before", required=True, help="DEF of the routed D0 top")
arguments.add_argument("--after", required=True, help="DEF of the E0 top")
arguments.add_argument("--plan", required=True)
arguments.add_argument("--nets", required=True, help="nets that the change touched")
arguments.add_argument("--timing", required=True)
arguments.add_argument("--out", required=True)
options = arguments.parse_args()


def sections(path):
    """Components and nets of a DEF: {name: (master, x, y, orient)} and {name: (pins, routing words)}."""
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    body = text[text.index(";", start) + 1:text.index("\nEND COMPONENTS", start)]
    components = {}
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[words[1]] = (words[2],) + ((int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
                                              if place else (None, None, None))
    start = text.index("\nNETS ")
    body = text[text.index(";", start) + 1:text.index("\nEND NETS", start)]
    nets = {}
    for entry in body.split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head, routed, rest = entry.partition("+ ROUTED")
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[words[1]] = (pins, (routed + rest).split())
    return units, components, nets


def wires(words, units):
    """Length in um and the metal and via layers of a net's routing words."""
    length = 0.0
    layers = set()
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+ROUTED", "ROUTED", "NEW"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            if last is not None and point != last:
                length += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                layers.add(layer)
            last = point
            index = words.index(")", index) + 1
            continue
        if word == "RECT":
            layers.add(layer)
            index = words.index(")", index) + 1
            continue
        via = re.match(r"(?i)via(\d)", word)
        if via:
            layers.add("V%s" % via.group(1))
        index += 1
    return length, layers


units, before_cells, before_nets = sections(options.before)
after_units, after_cells, after_nets = sections(options.after)
failures = []
lines = ["E0 change on the routed D0 top", ""]

# Base layers: every cell with its master and place, fill included
moved = [name for name in before_cells if after_cells.get(name) != before_cells[name]]
added = [name for name in after_cells if name not in before_cells]
lines.append("Base: %d cells in the D0 top, %d in E0's; %d changed or removed, %d added" % (
    len(before_cells), len(after_cells), len(moved), len(added)))
if moved or added:
    failures.append("the base changed: " + ", ".join((moved + added)[:10]))
lines.append("")

# Spares used, by kind, instance and place
used = []
with open(options.plan) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "flop":
            used.append((fields[1], "flop", fields[2]))
        elif fields[0] == "gate":
            used.append((fields[1], fields[2], fields[3]))
kinds = collections.Counter(kind for name, kind, role in used)
lines.append("Spares used: %d (%s)" % (len(used), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))
lines.append("")
lines.append("| Spare | Master | Kind | Serves as | x (um) | y (um) |")
lines.append("|---|---|---|---|---|---|")
for name, kind, role in sorted(used):
    master, x, y, orient = after_cells[name]
    lines.append("| %s | %s | %s | %s | %.3f | %.3f |" % (name, master, kind, role, x, y))
lines.append("")

# Spares left: gates with every pin on their group's tie net or open, flops with data on the tie
pin_nets = {}
for net, (pins, words) in after_nets.items():
    for instance, pin in pins:
        pin_nets[(instance, pin)] = net
left = collections.Counter()
for name in after_cells:
    spare = re.match(r"(spare_\d+)_([a-z0-9]+)_\d+$", name)
    if not spare or spare.group(2) == "tie":
        continue
    tie = spare.group(1) + "_tie"
    if spare.group(2) == "flop":
        free = pin_nets.get((name, "D")) == tie
    else:
        free = all(net == tie for (instance, pin), net in pin_nets.items() if instance == name)
    if free:
        left[spare.group(2)] += 1
lines.append("Spares left in the top: %d (%s)" % (sum(left.values()),
                                                 ", ".join("%d %s" % (count, kind) for kind, count in sorted(left.items()))))
lines.append("")

# Nets that the change touched, with their routed length and layers
with open(options.nets) as stream:
    touched = [name.replace("\\", "") for name in stream.read().split()]
after_plain = {name.replace("\\", ""): name for name in after_nets}
before_plain = {name.replace("\\", ""): name for name in before_nets}
rows = []
change_layers = set()
for name in touched:
    if name not in after_plain:
        failures.append("no net %s in E0's DEF" % name)
        continue
    pins, words = after_nets[after_plain[name]]
    length, layers = wires(words, after_units)
    if "ROUTED" not in words and len(pins) > 1:
        failures.append("the net %s has no wire" % name)
    rows.append((length, name, layers, "new" if name not in before_plain else "rerouted"))
    change_layers |= layers
rows.sort(reverse=True)
lines.append("Nets changed: %d (%d new, %d rerouted), %.1f um of wire, the longest %s at %.1f um" % (
    len(rows), sum(1 for row in rows if row[3] == "new"), sum(1 for row in rows if row[3] == "rerouted"),
    sum(row[0] for row in rows), rows[0][1], rows[0][0]))
lines.append("")
lines.append("| Net | Change | Routed (um) | Layers |")
lines.append("|---|---|---|---|")
for length, name, layers, change in rows:
    lines.append("| %s | %s | %.1f | %s |" % (name, change, length, " ".join(sorted(layers))))
lines.append("")

# Nets that the router moved besides, which cost masks as well
others = []
other_layers = set()
for name, (pins, words) in after_nets.items():
    plain = name.replace("\\", "")
    if plain in touched or name not in before_nets:
        continue
    if before_nets[name][1] != words:
        old_length, old_layers = wires(before_nets[name][1], units)
        new_length, new_layers = wires(words, after_units)
        others.append(plain)
        other_layers |= old_layers | new_layers
lines.append("Other nets whose wires differ from D0: %d%s" % (
    len(others), " (%s), on %s" % (", ".join(sorted(others)[:8]) + (" ..." if len(others) > 8 else ""),
                                   " ".join(sorted(other_layers))) if others else ""))
lines.append("")


def layer_order(layer):
    return (layer[0] != "M", int(layer[1:]))


all_layers = sorted(change_layers | other_layers, key=layer_order)
lines.append("Layers that hold changed wires: metal %s; via %s" % (
    " ".join(layer for layer in all_layers if layer.startswith("M")) or "none",
    " ".join(layer for layer in all_layers if layer.startswith("V")) or "none"))
lines.append("")

# Timing of the change
with open(options.timing) as stream:
    lines.append("Timing on the flow's extracted wires")
    lines.append("")
    lines.extend(stream.read().rstrip("\n").splitlines())

for failure in failures:
    lines.append("FAIL: " + failure)
with open(options.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
