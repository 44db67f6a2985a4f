# Chinhoyi-PME

Chinhoyi-PME is the payload signature matcher for one 25GbE port of a 400G network security processor, which has 16 such slices.
It scans every 32-bit payload word against 1,792 programmable signatures at 1.0 GHz and returns one 128-bit verdict per packet, with AXI4-Lite access to its prefix, suffix and rule tables and to one 64-bit counter per pattern.
It is built in ASAP7 as three levels: the bank partition `pme_bank` (56 prefixes, four 256x128 SRAMs) placed four times, the result partition `pme_result` (four 256x128 SRAMs and eight 128x64 register files), and the top `pme_top`, which also carries the packet buffer's 528-bit bus from the west edge to the east edge.

![Placed top, 397 x 279 um: four banks and the result partition in one row, ingress and AXI-Lite north, verdict and scan south, pass-through stages west and east](doc/images/pme_top_placed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports, registers and the outcome of every collision), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**.
Every level is routed and has a GDS.
Both partitions are signed off: SIGNOFF PASS with their figures recorded (runs 09 and 10).
The top's last whole run (run 11) passed 27 checks, levels and record among them, and left ir and drc open in `signoff/pending`; it was marked FAIL only because a pending row for levels, now removed, no longer had anything under it, so with the committed list it stands at SIGNOFF OPEN.
The layout figures come from commit fab4d9e, the top's from its rebuild at commit 2e097e5, the last RTL change.
The RTL is not frozen.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 16 to 375-word packets | at least 781.25 Mwords/s | 1000.0 Mwords/s | bench `test=workload`, every sign-off run |
| Verdict latency | at most 20 cycles | 17 cycles | bench `test=workload`, every sign-off run |
| Setup at SS, 1.0 GHz, routed | met | bank +62.0 ps, result +35.9 ps, top +80.1 ps; flat +46.8 ps | [runs/07](runs/07_route_signoff.rst), [runs/08](runs/08_top_rerun_flat.rst) |
| Hold at SS, TT and FF, A0's 5 ps | met | bank +3.4 ps, result +13.8 ps, top +6.1 ps; flat +6.1 ps at FF | [runs/07](runs/07_route_signoff.rst), [runs/08](runs/08_top_rerun_flat.rst) |
| Hold with B0's 10 ps at macro and partition inputs | repaired in A0 | repaired with a 10 ps margin there; B0 not run | [runs/07](runs/07_route_signoff.rst) |
| Max transition 180 ps (A0), clock 100 ps, clock pins 60 ps at TT | met | met at every level | [runs/07](runs/07_route_signoff.rst), [runs/08](runs/08_top_rerun_flat.rst) |
| SLVT share | at most 32% of cells | bank 7.5%, result 1.9%, top 0% | [runs/07](runs/07_route_signoff.rst) |
| Hold buffers | under 10% of cell area (8% top) | bank 1.4%, result 2.8%, top 3.0% | [runs/07](runs/07_route_signoff.rst), [runs/08](runs/08_top_rerun_flat.rst) |
| Static IR drop | 0.8% partition, 1.2% top | bank 0.32%, result 0.47%; top 14.6% (open) | [runs/07](runs/07_route_signoff.rst), [runs/10](runs/10_result_signed_off_ir.rst) |
| Utilization at the floorplan | bank 50%, result 54% | bank 49.6%, result 45.8% (open) | [runs/06](runs/06_result_outline.rst) |
| Cells, synthesized | bank 28,000, result 18,000, top 8,000 (ceilings twice that) | bank 25,834, result 15,175, top 4,000 | [runs/07](runs/07_route_signoff.rst), [runs/08](runs/08_top_rerun_flat.rst) |
| B0 ECO: 10 ps hold, 120 ps transition, 4% and 2% | met | not run yet | |

## What is closed and what is open

Closed:

- Specification, reference model, RTL of every unit at full size, and a self-checking testbench of eleven runs that passes on the RTL, on both netlists of every level from random starts, and on the RTL as the mutation run reads it.
- Mutation checks at every level pass their bars. At the slice level 30 of 30 and 19 of 20 in control logic are caught (commit bb6959d); the one survivor, `enc_lane == lane[0]` stuck at 1 in a bank's window, is believed to change no output, since a draining lane's candidates always lie deeper than those the filling lane writes, and a side-by-side simulation of 3 million cycles found no difference, but nothing proves it. The bank's own run now catches every mutant, and the result partition's catches all but one, the reset of one bank's rule-enable logic stuck off, which is believed to change no output (only an extra rule read during a core reset, whose data nothing uses); no test shows it and no proof was made.
- Line coverage 99.7% and branch coverage 99.65%, in CI. The one branch not reached is the tag-mismatch flag in `pme_result_regs`, which the ports cannot provoke in a correct design.
- Constraints for both modes at every level, and the layout flow from synthesis to GDS and routed views at every level, from committed files.
- Equivalence, RTL match, crossings, structure, timing, electrical, clocks, routing, LVS, DRC, power and IR at both partitions, and all but ir, drc and levels at the top.
- Flat timing across the levels (`make flat-timing`), the early sign-off of every level, the floorplan and scan target check, the SLVT and hold buffer check, a four-state simulation of the control outputs after reset, and a scan shift simulation through all 24 chains of the placed slice. Each of the project's own checks in CI is seen to fail on a damaged input there.

Open:

- The top's static IR drop, 14.6% on VDD over `u_result` against 1.2%, with the slice fed at the crossings of the chip's M8 straps and every partition's power counted (run 10): the top's M6 and M7 grid over the partitions is too sparse for the result partition's 62.9 mW.
- The top's DRC: 3,685 markers of rule M4.W.3 at the partitions' pin edges, in the top's cell; cause not found.
- Global routing leaves overflow that the flow does not stop on (674 tracks in the result partition); detailed routing ends with no marker.
- The result partition starts at 45.8% utilization, not 54%: its macro stack sets the height, and at 54% its trial global route failed (run 06).
- The B0 ECO has not started, and the RTL is not frozen.
- The three random bench runs do not repeat exactly: with the same seed, Verilator sometimes orders the bench's edge tasks differently, and the shared random generator is then drawn in another order. Every outcome seen passed, but a failure found there may not come back on a second run.

## How to build and test

You need the machine's EDA tools: synthesis, the layout tool, the simulator and the equivalence checker named in [tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator, Yosys, and the `signoff` command, which is the project's sign-off.
Make `build/` a link to a folder of your own, since a build takes a few gigabytes.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutation checks, placement of every level, equivalence of the bank, the target checks and the early sign-off of every level (about 20 minutes) |
| `make all` | Places and draws every level, the partitions first |
| `make place-pme_bank` | One level through detailed placement and its reports (also `synth-`, `floorplan-`, `abstract-`) |
| `make LEVEL=pme_bank equiv` | Proves a level's placed netlist equal to its RTL |
| `make readme-picture` | Draws `doc/images/pme_top_placed.png`, the picture above |
| `make signoff` | Routes every level, streams its GDS and runs the whole sign-off of the bank, the result partition and the top |
| `make flat-timing` | Times the slice flat from the three sign-off runs' netlists and parasitics |
| `make four-state`, `make LEVEL=pme_top scan-shift`, `make cell-targets` | The project's own checks |
| `signoff run signoff/pme_top.toml --only lock,design,bench` | The bench on the RTL, as sign-off runs it |

Every stage writes a database under `build/LEVEL/` and reruns only when the content of its inputs changes.
Runs use 8 threads, so they repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `macros/` | Simulation models of the SRAMs and the clock gate cell |
| `model/`, `tb/` | Reference model and top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts, one per stage, and the settings of each level |
| `tools/` | The tool commands, the synthesis script and the tool versions |
| `checks/` | The project's own checks and the CI script |
| `signoff/`, `design.json`, `designs/` | Sign-off configuration and the specification's locked limits |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, design review |
