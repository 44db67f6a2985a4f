# Chinhoyi-PME

Chinhoyi-PME is the payload signature matcher for one 25GbE port of a 400G network security processor, which has 16 such slices.
It scans every 32-bit payload word against 1,792 programmable signatures at 1.0 GHz and returns one 128-bit verdict per packet, with AXI4-Lite access to its prefix, suffix and rule tables and to one 64-bit counter per pattern.
It is built in ASAP7 as three levels: the bank partition `pme_bank` (56 prefixes, four 256x128 SRAMs) placed four times, the result partition `pme_result` (four 256x128 SRAMs and eight 128x64 register files), and the top `pme_top`, which also carries the packet buffer's 528-bit bus from the west edge to the east edge.

![Placed top, 397 x 279 um: four banks and the result partition in one row, ingress and AXI-Lite north, verdict and scan south, pass-through stages west and east](doc/images/pme_top_placed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports, registers and the outcome of every collision), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The figures below come from commit 1359adf.
The design is **not signed off**: it is placed at every level, and clock trees, routing, GDS and the whole sign-off are still to come.
The RTL is not frozen.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 16 to 375-word packets | at least 781.25 Mwords/s | 1000.0 Mwords/s | bench `test=workload`, commit 1359adf |
| Verdict latency | at most 20 cycles | 17 cycles | bench `test=workload`, commit 1359adf |
| Setup at SS, 1.0 GHz, placed | met | bank +52.2 ps, result +76.5 ps, top core_clk +139.4 ps, axi_clk +458.6 ps, pb_clk -0.4 ps | [runs/05](runs/05_placement.rst) |
| Hold at SS, placed, ideal clocks | met | bank +30.4 ps, result +29.7 ps, top +33.6 ps | [runs/05](runs/05_placement.rst) |
| Hold at FF, B0's 10 ps | met | not measured yet | |
| Max transition | 180 ps (A0), 120 ps (B0) | 180 ps met but one pin of the top (182.1 ps) | [runs/05](runs/05_placement.rst) |
| SLVT share | at most 32% of cells | bank 4.4%, result 5.1%, top 0% | [runs/05](runs/05_placement.rst) |
| Utilization at the floorplan | bank 50%, result 54% | bank 49.6%, result 45.8% (open) | [runs/06](runs/06_result_outline.rst) |
| Cells, synthesized | bank 28,000, result 18,000, top 8,000 (ceilings twice that) | bank 25,838, result 15,187, top 4,001 | [runs/01](runs/01_synthesis_sizing.rst) |
| Hold buffers, static IR drop, B0 ECO limits | see doc/plan.rst | not measured yet | |

## What is closed and what is open

Closed:

- Specification, reference model, RTL of every unit at full size, and a self-checking testbench of eleven runs that passes on the RTL and on the RTL as the mutation run reads it.
- The mutation check catches 30 of 30 mutants and 19 of 20 in control logic (commit bb6959d). The one survivor, `enc_lane == lane[0]` stuck at 1 in a bank's window, is believed to change no output, because a draining lane's candidates always lie deeper than those the filling lane writes; a side-by-side simulation of 3 million cycles found no difference, but nothing proves it.
- Line coverage 99.7% and branch coverage 99.65% (commit bb6959d). The one branch not reached is the tag-mismatch flag in `pme_result_regs`, which the ports cannot provoke in a correct design.
- Constraints for both modes at every level, and the layout flow from synthesis through detailed placement with scan stitched, at every level, from committed files.
- Equivalence of the bank's netlist after global placement with its RTL.
- The early sign-off of every level (`signoff run --early`), the floorplan and scan target check, the SLVT and hold buffer check, a four-state simulation of the control outputs after reset, and a scan shift simulation through all 24 chains of the placed slice. Each of the project's own checks is seen to fail on a damaged input in CI.

Open:

- Clock trees, routing, antenna repair, fill, GDS, partition views from routed layouts, and the whole `signoff run` of every level in both modes.
- One `pb_clk` path of the top misses setup by 0.4 ps at placement and one pin's transition is 2.1 ps over 180 ps.
- The result partition starts at 45.8% utilization, not 54%: its macro stack sets the height, and at 54% its trial global route failed (run 06).
- The result partition's trial global route shows one crowded area where its logic column meets the register files (128% at (44.5, 168.7) um).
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
