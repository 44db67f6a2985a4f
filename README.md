# Chinhoyi-PME

Chinhoyi-PME is the payload signature matcher for one 25GbE port of a 400G network security processor, which has 16 such slices.
It scans every 32-bit payload word against 1,792 programmable signatures at 1.0 GHz and returns one 128-bit verdict per packet, with AXI4-Lite access to its prefix, suffix and rule tables and to one 64-bit counter per pattern.
It is built in ASAP7 as three levels: the bank partition `pme_bank` (56 prefixes, four 256x128 SRAMs) placed four times, the result partition `pme_result` (four 256x128 SRAMs and eight 128x64 register files), and the top `pme_top`, which also carries the packet buffer's 528-bit bus from the west edge to the east edge.

![Floorplan of the routed top of run 18, 393 x 283 um: the four banks and the result partition in one row, their SRAMs and register files drawn by kind and the standard cells shaded, with the top's own cells in the strips and channels](doc/images/pme_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports, registers and the outcome of every collision), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

This is release 1.1 of the slice, with three revisions: A0, B0, and C0, which adds AXI4-Lite error responses to B0 by a functional ECO on the routed B0 top.
Its layouts and figures come from run 19, one `make signoff C0_SIGNOFF_FLAGS=--record` from a clean checkout of commit b128439, which routed every level of A0, streamed it to GDS and signed it off whole in both modes, built B0 by the ECO round on each routed A0 level and signed it off, built C0's top from the patched sources on the routed B0 top and signed it off, and ran the project's own checks on all three revisions, in 151 minutes ([runs/19](runs/19_c0_release.rst)).
A0 and B0 came out as in run 18 (release 1.0), with every final DEF the same byte for byte, and sign-off's record check held every level of both to run 18's figures.
The commits after b128439 add tests to the testbench, proofs of surviving mutants, `make c0-paths`, C0's recorded figures and the documents. None of them changes a layout, and the sign-off's design, bench, coverage, mutants and gatesim checks were run again with the new tests at every level of every revision, on layouts identical to run 19's, and passed.

The release is **not signed off in full**.
The bank and the result partition give SIGNOFF PASS in A0 and in B0 (run 18 also under the release bars, `signoff run --release`).
The top gives SIGNOFF OPEN in all three revisions: every check passes but ir and drc, which are faults of the sign-off command, kept as `tool:` rows in `signoff/pending` with `make flat-ir` and `make nested-pins` standing in ([runs/signoff/pme_top.txt](runs/signoff/pme_top.txt), [pme_top_b0.txt](runs/signoff/pme_top_b0.txt), [pme_top_c0.txt](runs/signoff/pme_top_c0.txt)).
The sign-off's drc does not check the whole die: on ASAP7 it runs the deck on a sample of the 10 um windows, 37 of the 182 windows of a partition and 232 of the top's 1,160, in every revision.
Every other target of the specification is met in every revision, B0's 10 ps of hold uncertainty and 120 ps of transition included, which C0 keeps.
Global routing ends with no overflow at every level, and detailed routing with no marker.
The RTL of A0 and B0 is frozen at commit 6f63a59, and C0's RTL is that RTL with the patch `eco/c0/rtl.patch`.
The figures below come from run 19 unless a row names another run.

| Target | Specification | A0 | B0 | C0 | Run |
|---|---|---|---|---|---|
| Throughput, 16 to 375-word packets | at least 781.25 Mwords/s | 1000.0 Mwords/s | the same RTL | 1000.0 Mwords/s | bench `test=workload`, every sign-off run |
| Verdict latency | at most 20 cycles | 17 cycles | the same RTL | 17 cycles | bench `test=workload`, every sign-off run |
| AXI4-Lite responses | C0: DECERR in the unused region, SLVERR when misaligned, no effect and zero data | every response OKAY | every response OKAY | as specified | bench `test=axi_errors` on C0 |
| Setup at SS, 1.0 GHz, routed | met | bank +30.1 ps, result +34.9 ps, top +65.9 ps; flat +59.8 ps | bank +26.7 ps, result +34.8 ps, top +65.9 ps; flat +59.3 ps | top +65.9 ps; flat +59.3 ps | [runs/19](runs/19_c0_release.rst) |
| Hold at SS, TT and FF | met with A0's 5 ps and B0's 10 ps of uncertainty (C0 as B0) | bank +11.7 ps, result +12.7 ps, top +7.9 ps; flat +7.7 ps at FF | bank +10.3 ps, result +7.7 ps, top +11.3 ps; flat +7.7 ps at FF | top +11.3 ps; flat +7.7 ps at FF | [runs/19](runs/19_c0_release.rst) |
| Max transition on data | 180 ps (A0), 120 ps (B0, C0) | worst 146.3 ps (bank) | worst 108.3 ps (bank), 82.9 ps (top) | top 82.9 ps | [runs/19](runs/19_c0_release.rst) |
| Clock transition | 100 ps, clock pins 60 ps at TT | met at every level | met at every level | met | [runs/19](runs/19_c0_release.rst) |
| ECO changes | B0: at most 4% added or resized, 2% moved, against A0; C0: at most 1% added, resized or removed, against B0 | | bank 0.93% and 0%, result 0.35% and 0.014%, top 1.72% and 0% | top 14 added, 1 removed, 0 resized, 0 moved (0.092%) | [runs/19](runs/19_c0_release.rst) |
| SLVT share | at most 32% of cells | bank 6.8%, result 0.9%, top 0% | bank 6.8%, result 1.0%, top 0% | top 0% | [runs/19](runs/19_c0_release.rst) |
| Hold buffers | under 10% of cell area (8% top) | bank 1.69%, result 3.57%, top 4.27% | bank 1.88%, result 3.62%, top 4.98% | top 4.98% | [runs/19](runs/19_c0_release.rst) |
| Static IR drop | 0.8% partition, 1.2% top, 2% in all | bank 0.47%, result 0.75%; top 3.82% on VDD and 4.30% on VSS by the sign-off, which puts each partition on one node (open, `tool:`); flat, the top's grid 1.16% to `u_result`'s pins and the slice 1.40% | as A0 | as A0 | [runs/19](runs/19_c0_release.rst) |
| DRC, sampled by the sign-off | clean | bank and result clean in 37 of 182 windows; top 2,836 M4.W.3 markers on nested SRAM pins in 232 of 1,160 windows (open, `tool:`) | as A0 | as A0 | [runs/19](runs/19_c0_release.rst) |
| Global route overflow | none | none at any level | the ECO reroutes its changed nets on the A0 routes | C0 reroutes its 24 changed nets on the B0 routes | [runs/19](runs/19_c0_release.rst) |
| Utilization at the floorplan | bank 50%, result 54% | bank 49.5%, result 53.9% (the 54% width rounded to whole sites) | frozen | frozen | [runs/13](runs/13_result_outline_54.rst), [runs/19](runs/19_c0_release.rst) |
| Die area | bank 16,450 to 16,960 um², result 15,200 to 16,280, top 109,000 to 112,000 | bank 16,791, result 15,879, top 111,285 | frozen | frozen | [runs/19](runs/19_c0_release.rst) |
| Cells, synthesized | bank 28,000, result 18,000, top 8,000 (ceilings twice that) | bank 25,962, result 15,175, top 4,000 | the same netlists | top 4,011 from the patched RTL | [runs/19](runs/19_c0_release.rst) |
| Line and branch coverage | at least 90% | 99.7% lines, 99.66% branches | the same RTL | 99.7% lines, 99.66% branches on the patched RTL | [runs/15](runs/15_tests_mutants_repeat.rst), CI |

## What is closed and what is open

Closed in every revision:

- Specification, reference model, RTL of every unit at full size, and a self-checking testbench of eleven runs (twelve on C0) that passes on the RTL, on both netlists of every level from random starts, and on the RTL as the mutation run reads it. The random runs repeat exactly with their seed ([runs/15](runs/15_tests_mutants_repeat.rst)). The cases of the second design review (R16 to R19) are directed tests; R17 was a fault and is fixed.
- Mutation checks at every level pass their bars, with the default draw in run 19 and with seed 11 after it. The mutants that the benches leave alive are each proved to change no output of their level, against the units around them (`make mutant-proofs`, eleven proofs, in CI), or a test was added that catches them ([runs/19](runs/19_c0_release.rst)).
- Line and branch coverage above 90%, in CI.
- The result partition starts at its 54% utilization (53.9%, the width rounded up to whole sites), with its register files north of a 10.8 um junction, and every level meets its die-area goal ([runs/13](runs/13_result_outline_54.rst)).
- Global routing ends with no overflow at every level and the flow stops on any ([runs/14](runs/14_global_route_overflow.rst), [runs/19](runs/19_c0_release.rst)).
- Every check of `signoff` at the bank and the result partition in A0 and B0, and every check but ir and drc at the top in A0, B0 and C0, which are open as faults of the command (below).
- B0 by a scripted ECO round on each routed A0 level (`eco/eco.mk`), with the A0 layout frozen as sign-off's frozen check reads it, and its changes within 4% and 2% ([runs/16](runs/16_b0_eco.rst), [runs/19](runs/19_c0_release.rst)).
- C0 by a scripted functional change on the routed B0 top (`eco/c0.mk`, `eco/c0.tcl`): the patched RTL synthesized with A0's settings, 14 cells added on fill near their pins, the tie cell of the response ports removed, no B0 cell moved, and the outline, pins, pin order, ports, clock tree and placement frozen as sign-off reads them. Its equivalence with its synthesized netlist and with the patched RTL is proved by the sign-off, and the design review's findings C1 to C5 are covered ([runs/19](runs/19_c0_release.rst), [doc/design_review.rst](doc/design_review.rst)).
- The project's own checks after sign-off, on all three revisions (`make layout-checks`, `REV=b0`, `REV=c0`): four-state simulation, a scan shift through all 24 chains of the routed slice, the chain order of C0 against B0, utilization and scan targets, SLVT and hold buffer shares, clock insertion delay, flat timing, the flat IR drop of the whole slice split between the top's grid and each partition, SRAM power for IR, and the nested SRAM pins under the top's M4.W.3 markers. Each is also run on a damaged input and seen to fail. In run 19 all 22 passed on A0, all 12 on B0 and all 15 on C0.
- The top's hold buffers within 8% of its cell area in every revision (4.27% in A0, 4.98% in B0 and C0).
- The hand-off views of every revision (`make views`) and the integration guide ([doc/integration.rst](doc/integration.rst)).
- The bank's synthesis warnings about `u_window.tag_prefix[7]` (an entry that no index selects), explained in [tools/synthesis_findings.rst](tools/synthesis_findings.rst) and proved harmless by `make mutant-proofs`.

Open:

- The top's ir items, in every revision (3.82% on VDD and 4.30% on VSS against 1.2%, a fault of the sign-off command, `tool:` in `signoff/pending`): the top's static IR check attaches each partition's whole power to one node. The voltage file has one row for `u_result`, at (196.36, 140.52) um, and its 62.9 mW leaves that node through the partition's M5 straps at that height, about 5.5 mA in each ([runs/17](runs/17_closure_rebuild.rst) quotes the lines; runs 18 and 19 read the same figures). `make flat-ir` stands in, with every partition's cells, macros and grid in place: the whole slice drops 1.40% on each rail against 2%, the top's grid takes 1.16% on VDD and 1.17% on VSS from the feed points to `u_result`'s pins against its 1.2%, and no partition's own share is over 0.56% against 0.8%, in every revision.
- The top's drc item `rule/M4.W.3`, in every revision (2,836 markers in each revision in runs 18 and 19, a fault of the sign-off command, `tool:` in `signoff/pending`): the top's DRC draws the SRAMs nested in the partitions' GDS without their LEF pins, so the partitions' M4 via landings on the SRAM supply rails stand alone. `make nested-pins` stands in and shows every marker on such a rail; the partitions' own runs, which add the pins, pass drc.
- The sign-off's drc checks a sample of each die's 10 um windows, not the whole die: 37 of a partition's 182 windows and 232 of the top's 1,160. Four other draws on run 18's layouts (`--seed` 11 to 14) found no judged marker at either partition, and at the top only the M4.W.3 class (3,606, 2,664, 3,024 and 2,886 markers, the same in A0 and B0, every one on a nested SRAM supply pin). Over the five draws 96 of the bank's windows, 89 of the result partition's and 576 of the top's were checked at least once, so the others have never been checked by the kit's deck ([runs/19](runs/19_c0_release.rst)).
- R20 of the third design review (the result partition's verdict and scan pins are not held to the logic column): held there, the placement changed and global routing overflowed by 3 tracks, so the constraint was not kept.
- The B0 and C0 sign-off configurations can't restate B0's 10 ps and 120 ps, since the locked limits already set A0's values and a configuration can only add to them; B0's constraints carry them, and the slack and electrical checks time those.
- Weaknesses: the partitions' `.latency` files give the clock insertion delay with an ideal edge at the clock pin, about 11 ps below sign-off's figure, because the views are written without the driving cells; the Liberty views' clock-tree arcs take the real slew, and the integration guide says which to use. The hand-off SDC of the bank fixes its port budgets to the register that the layout tool's timer found nearest the mean clock arrival, which arrives 10.1 ps after the sign-off's choice, so read back in OpenSTA the bank's setup is +22.0 ps where sign-off gives +30.1 ps. The bank and the result partition route globally on a 15% cut, and the top too, where the platform keeps a quarter; detailed routing clears each with no marker. The sign-off's mutation check still lists the proved mutants as survivors, since it does not read the proofs. Three proofs rest on an environment that the top gives but that is assumed, not derived: the four banks' done events arrive alike (`done_reset`), a bank sees only aligned accesses (`aligned_request`, which C0's bridge guarantees and A0 and B0 leave to software), and one verdict comes for each counted packet behind the ingress hold (`store_full`). Run 19's sign-off ran the testbench as it stood at commit b128439; the tests added after it were run by the sign-off's function checks on the same layouts ([runs/19](runs/19_c0_release.rst)).

## How to build and test

You need the machine's EDA tools: synthesis, the layout tool, the simulator and the equivalence checker named in [tools/README.rst](tools/README.rst) (`tools/required.sh` lists every command), OpenROAD, KLayout with its Python module for the picture, Verilator, Yosys, and the `signoff` command, which is the project's sign-off.
Make `build/` a link to a folder of your own, since a build takes a few gigabytes.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutation checks, C0's design description and bench on the patched copy, the mutant proofs, the partition-settings test, placement of every level, scan shift, equivalence of the bank, the target checks and the early sign-off of every level (about 25 minutes) |
| `make all` | Places and draws every level, the partitions first |
| `make place-pme_bank` | One level through detailed placement and its reports (also `synth-`, `floorplan-`, `abstract-`) |
| `make LEVEL=pme_bank equiv` | Proves a level's placed netlist equal to its RTL |
| `make readme-picture` | Draws `doc/images/pme_top_routed.png`, the floorplan picture above, from the routed top and partitions |
| `make views` | Writes the hand-off views of A0 and B0 at every level and of C0's top (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, pin map) into `build/views/REV/LEVEL/` from the routed databases, and fails on a revision not yet routed. `REVISIONS=a0` builds A0 alone, and [doc/integration.rst](doc/integration.rst) describes the files |
| `make signoff` | Routes every level of A0, streams its GDS and runs the whole sign-off of the bank, the result partition and the top, then builds B0 by the ECO round on each routed A0 level and signs it off the same way, then builds C0's top and signs it off, and runs `make layout-checks` on all three revisions; `SIGNOFF_FLAGS=--record` records the figures, and `C0_SIGNOFF_FLAGS=--record` those of C0 alone |
| `make c0` | Revision C0's top: applies `eco/c0/*.patch` to a copy of the sources (`make c0-sources`, into `build/c0/src/`), synthesizes the patched top, and makes the change on the routed B0 top into `build/pme_top_c0/` (needs B0 built); `make c0-paths` times the changed paths on B0 and C0 |
| `make b0-pme_bank` | The B0 ECO round on one routed A0 level, into `build/LEVEL_b0/` (also `b0-pme_result`, `b0-pme_top`, `b0-all`) |
| `make layout-checks` | The project's own checks of the routed A0 levels, each also on a damaged input: four-state, scan shift, floorplan and cell targets, clock insertion, flat timing, nested SRAM pins, SRAM power and flat IR; `REV=b0` runs them on B0, and `REV=c0` on C0's top with B0's partitions, with the chain order against B0 (`make scan-order`) |
| `make mutant-proofs` | Proves the mutants that the benches leave alive, and the bank window's unselected `tag_prefix` entry, equal to the original design at their level's outputs, each proof also seen to fail with its condition removed |
| `make path-excerpts` | Writes `runs/signoff/paths.txt`, the worst setup and hold paths of every sign-off run with where they run on the floorplan |
| `make flat-timing`, `make flat-ir` | Flat timing and the flat static IR drop of the slice, from the three sign-off runs' layouts, parasitics and powers; the IR drop is also split between the top's grid and each partition |
| `signoff run signoff/pme_top.toml --only lock,design,bench` | The bench on the RTL, as sign-off runs it |
| `make c0-sources && signoff run signoff/pme_top_c0.toml --only lock,design,bench` | The same for C0, on the patched copy (in CI) |

Every stage writes a database under `build/LEVEL/` and reruns only when the content of its inputs changes.
Runs use 8 threads, so they repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `macros/` | Simulation models of the SRAMs and the clock gate cells |
| `model/`, `tb/` | Reference model and top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts, one per stage, and the settings of each level |
| `tools/` | The tool commands, the synthesis script and the tool versions |
| `checks/` | The project's own checks and the CI script |
| `tests/` | The mutant proofs and the damaged inputs of the own checks' self-tests |
| `signoff/`, `design.json`, `designs/` | Sign-off configuration and the specification's locked limits; C0's design description is `designs/pme_top_c0.json` |
| `runs/` | The table of runs and a record of each run that decided something |
| `eco/` | The B0 ECO round, and C0's patches and change |
| `doc/` | Specification, interface, design review |
