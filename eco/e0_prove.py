# E0 layout against E0's netlist

import argparse
import sys

from e0_logic import Bdd, Functions, read_block_directions, read_liberty, read_table, read_verilog

arguments = argparse.ArgumentParser()
arguments.add_argument("--layout", required=True, help="netlist table of the changed top")
arguments.add_argument("--target", required=True, help="E0's resynthesized netlist")
arguments.add_argument("--plan", required=True, help="the change's plan, which names the spare flop of each new register")
arguments.add_argument("--libs", required=True, nargs="+")
arguments.add_argument("--blocks", default=[], nargs="*")
options = arguments.parse_args()

blocks = read_block_directions(options.blocks)
target = read_verilog(options.target, blocks)
layout = read_table(options.layout)

# Give each spare flop that the plan uses the name of the register it holds
with open(options.plan) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "flop":
            spare, register = fields[1], fields[2]
            layout.instances[register + "$spare"] = layout.instances.pop(spare)
            layout.masters[register + "$spare"] = layout.masters.pop(spare)
            layout.places[register + "$spare"] = layout.places.pop(spare)

# Compare every register, block input and output port in functional mode, scan outputs aside
cells = read_liberty(options.libs, set(target.masters.values()) | set(layout.masters.values()))
bdd = Bdd()
new = Functions(bdd, target, cells, blocks, {"scan_en": 0})
old = Functions(bdd, layout, cells, blocks, {"scan_en": 0})
new_points = new.observed()
old_points = old.observed()
differ = [key for key in sorted(new_points) if not key.startswith("port:scan_out")
          and (key not in old_points or new.point(new_points[key]) != old.point(old_points[key]))]
if differ:
    print("e0: FAIL, the changed top differs from E0's netlist at %d points: %s" % (len(differ), ", ".join(differ[:10])))
    sys.exit(1)
print("e0: the changed top equals E0's netlist at all %d registers, block inputs and output ports" % len(new_points))
