# Chinhoyi-PME

Chinhoyi-PME is the payload signature matcher for one 25GbE port of a 400G network security processor, which has 16 such slices.
It scans every 32-bit payload word against 1,792 programmable signatures and returns one 128-bit verdict per packet, with AXI4-Lite access to its prefix, suffix and rule tables and to one 64-bit counter per pattern.
It is built in ASAP7 as three levels: the bank partition `pme_bank` (56 prefixes, four 256x128 SRAMs) placed four times, the result partition `pme_result` (four 256x128 SRAMs and eight 128x64 register files), and the top `pme_top`, which also carries the packet buffer's 528-bit bus from the west edge to the east edge.
Revisions A0 to C0 run at 1.0 GHz, and D0 is the 1.1 GHz grade, which drops into the same place in the chip and carries spare cells at every level.
E0 adds a table write lock to D0 as a change in metal alone, made from D0's spare cells.

![Routed D0 top of run 25, with spare cells, 393 x 283 um: the four banks and the result partition in one row, their SRAMs and register files drawn by kind and the standard cells shaded, with the top's own cells in the strips and channels](doc/images/pme_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports, registers and the outcome of every collision), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

This is release 1.3 of the slice, with five revisions.
A0 is the slice as the flow builds it, B0 is A0 after one ECO round for 10 ps of hold uncertainty and 120 ps of transition, C0 adds AXI4-Lite error responses to B0 by a functional ECO on the routed B0 top, D0 is the 1.1 GHz grade, implemented anew at every level from C0's RTL with spare cells in its base layers, and E0 adds the table write lock to D0 in metal alone.
Release 1.3 mends three faults of the AXI4-Lite slave and the core reset that every revision carried (a write cut off by a core reset, a held read behind later writes, and the readies at the core reset's first edge).

The RTL of every revision is frozen at commit 490175b: A0 and B0 use `rtl/` as it stands, C0 applies `eco/c0/rtl.patch`, D0 applies `d0/rtl.patch` on top of C0's, and E0 applies `e0/rtl.patch` on top of D0's.
Run 25 ([runs/25](runs/25_clean_rebuild.rst)) is one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit c177b70 with an empty build folder, which built and signed off every level of every revision in 124 minutes and gave run 24's figures again in A0 to D0.
E0's top came out 0.8 ps apart from run 24's, because E0's stage followed Python's hash seed. Commit 7ab8fb1 fixed that, and run 26 built E0's top again on run 25's D0 top and signed it off, with run 24's figures.
The figures below come from run 25 for A0 to D0 and from run 26 for E0, unless another run is named.

| Level | A0 | B0 | C0 | D0 | E0 |
|---|---|---|---|---|---|
| `pme_bank` | PASS, +30.1 / +11.7 ps | PASS, +26.7 / +10.3 ps | B0's | PASS, +10.8 / +6.4 ps | D0's |
| `pme_result` | PASS, +34.9 / +12.7 ps | PASS, +34.8 / +7.7 ps | B0's | PASS, +43.5 / +10.0 ps | D0's |
| `pme_top` | OPEN (ir, drc), +38.7 / +10.7 ps | OPEN (ir, drc), +38.7 / +8.3 ps | OPEN (ir, drc), +38.0 / +8.3 ps | OPEN (ir, drc), +42.5 / +8.1 ps | OPEN (ir, drc), +7.0 / +8.2 ps |

The slacks are setup at SS and hold at the worst corner.
Every partition passes its sign-off, and every top is SIGNOFF OPEN on the `tool:` rows ir and drc of `signoff/pending` alone, with `make flat-ir` and `make nested-pins` standing in (see Open below).
The project's own checks (`make layout-checks`) pass 22 of 22 on A0, 12 of 12 on B0 and 15 of 15 on C0, and on D0 and E0 all but `partition-budgets`, which the pending list names.

## Targets

The setup, hold, power and IR figures are estimates, since the SRAM and register file views exist only at 0.7 V and 25 C and are derated at SS.

| Target | Specification | A0 | B0 | C0 | D0 | E0 |
|---|---|---|---|---|---|---|
| Clock | 1.0 GHz; D0 and E0 1.1 GHz | 1.0 GHz | 1.0 GHz | 1.0 GHz | 1.1 GHz, `axi_clk` 550 MHz | 1.1 GHz, `axi_clk` 550 MHz |
| Throughput, 16 to 375-word packets | at least 781.25 Mwords/s | 1,000 Mwords/s | the same RTL | 1,000 Mwords/s | 1,100 Mwords/s (the testbench's `throughput_mwps` reads 1000.0, since it counts words per 1,000 cycles) | 1,100 Mwords/s, as D0 |
| Verdict latency | at most 20 cycles | 17 cycles | the same RTL | 17 cycles | 17 cycles | 17 cycles |
| AXI4-Lite responses | C0 to E0: DECERR in the unused region, SLVERR when misaligned, no effect and zero data | every response OKAY | every response OKAY | as specified | as specified | as specified, and every table write blocked by `TABLE_LOCK` gets SLVERR |
| Setup at SS, routed | met | bank +30.1 ps, result +34.9 ps, top +38.7 ps; flat +38.3 ps | bank +26.7 ps, result +34.8 ps, top +38.7 ps; flat +38.3 ps | top +38.0 ps; flat +37.6 ps | bank +10.8 ps, result +43.5 ps, top +42.5 ps; flat +14.0 ps | top +7.0 ps; flat +3.5 ps |
| Hold at SS, TT and FF | met with A0's 5 ps and B0's 10 ps of uncertainty (C0 to E0 as B0) | bank +11.7 ps, result +12.7 ps, top +10.7 ps; flat +8.3 ps at FF | bank +10.3 ps, result +7.7 ps, top +8.3 ps; flat +3.3 ps at FF | top +8.3 ps; flat +3.3 ps at FF | bank +6.4 ps, result +10.0 ps, top +8.1 ps; flat +6.4 ps at FF | top +8.2 ps; flat +6.4 ps at FF |
| Skew between `core_clk` and `axi_clk` that the crossings tolerate | | `axi_clk` 38.3 ps late or 98.2 ps early | 37.9 ps late or 93.2 ps early | 37.6 ps late or 24.0 ps early | 36.3 ps late or 81.0 ps early | 36.4 ps late or 3.5 ps early |
| Max transition on data | 180 ps (A0), 120 ps (B0 to E0) | worst 146.3 ps (bank) | worst 108.3 ps (bank), 73.5 ps (top) | top 73.5 ps | worst 111.9 ps (result) | top 101.6 ps |
| Clock transition | 100 ps, clock pins 60 ps at TT | met at every level | met at every level | met | met at every level | met |
| ECO changes | B0: at most 4% added or resized, 2% moved, against A0; C0: at most 1% added, resized or removed, against B0 | | bank 0.93% and 0%, result 0.35% and 0.014%, top 1.70% and 0% | top 14 added, 1 removed (0.098%) | built anew; the top's outline, ports, pins and pin order are C0's (frozen check) | metal only: 54 spare cells used, 100 nets changed, base layers, clock tree, ports, pins and outline unchanged against D0 (frozen check) |
| SLVT share | at most 32% of cells | bank 6.8%, result 0.9%, top 0% | bank 6.8%, result 1.0%, top 0% | top 0% | bank 7.5%, result 12.3%, top 0% | D0's cells |
| Hold buffers | under 10% of cell area (8% top) | bank 1.69%, result 3.57%, top 5.72% | bank 1.88%, result 3.62%, top 6.41% | top 6.41% | bank 2.12%, result 2.12%, top 5.94% | D0's cells |
| Static IR drop | 0.8% partition, 1.2% top, 2% in all | bank 0.47%, result 0.75%; top 3.82% (VDD) and 4.30% (VSS) in the sign-off (open, `tool:`); flat, the top's grid 1.16% and 1.17% to `u_result`'s pins and the slice 1.40% | as A0 | as A0 | bank 0.34%, result 0.46%; top 1.75% and 1.96% in the sign-off (open, `tool:`); flat, the top's grid 0.23% and the slice 0.69% and 0.62% | as D0 |
| Power at the revision's clock, on the testbench's workload | | top 151.6 mW, result partition 62.9 mW | top 151.6 mW | top 151.6 mW | top 129.3 mW, result partition 28.8 mW | top 129.3 mW |
| DRC, sampled by the sign-off | clean | bank and result clean in 37 of 182 windows; top 3,510 M4.W.3 markers on nested SRAM pins in 232 of 1,160 windows (open, `tool:`) | bank and result clean; top 3,614 (open, `tool:`) | top 3,718 (open, `tool:`) | bank and result clean; top 3,304 (open, `tool:`) | top 3,304 (open, `tool:`) |
| Global route overflow | none | none at any level | the ECO reroutes its changed nets on A0's routes | C0 reroutes its 20 changed nets on B0's routes | none at any level | E0 reroutes its changed nets on D0's routes, with no router marker |
| Utilization at the floorplan | bank 50%, result 54% | bank 49.5%, result 53.9% (widths rounded to whole sites) | frozen | frozen | bank 50%, result 54%, with spares | D0's |
| Die area | bank 16,450 to 16,960 um², result 15,200 to 16,280, top 109,000 to 112,000 | bank 16,791, result 15,879, top 111,285 | frozen | frozen | bank 16,934, result 16,045, top 111,285 | D0's |
| Cells, synthesized | bank 28,000, result 18,000, top 8,000 (ceilings twice that) | bank 25,962, result 15,175, top 4,140 | the same netlists | top 4,143 | bank 26,523, result 15,901, top 4,115 | top 4,148 |
| Spare cells | about 2% of a partition's cells, one group within 20 um of every cell, four or more by the AXI4-Lite slave and bridge | | | | bank 54 groups (1.89%), result 31 groups (1.83%), top 95 groups, six by the slave and bridge | 54 used, 1,311 left in the top |
| Line and branch coverage | at least 90% | 99.71% lines, 99.66% branches | the same RTL | the same on the patched RTL | the same on the patched RTL | 99.71% lines, 99.66% branches |

## Closed and open

Closed in every revision:

- Specification, reference model, RTL of every unit at full size, and a self-checking testbench of eleven runs (twelve on C0 and later) that passes on the RTL and on both netlists of every level. Random runs repeat exactly with their seed ([runs/15](runs/15_tests_mutants_repeat.rst)). The three faults of release 1.3 have directed tests of their own in `tb/pme_axi_tb.sv` (`make REV=a0 axi-tests`, also `c0`, `d0`, `e0`), each seen to fail on the faulty RTL ([runs/24](runs/24_axi_reset_rebuild.rst)).
- Mutation checks at every level pass their bars, and every mutant the benches leave alive is proved to change no output of its level (`make mutant-proofs`) or caught by an added test ([runs/19](runs/19_c0_release.rst)). Coverage is above 90% everywhere.
- Every check of `signoff` at the bank and the result partition of A0, B0 and D0, and every check but ir and drc at every top.
- B0 by a scripted ECO round on each routed A0 level (`eco/eco.mk`), C0 by a scripted functional change on the routed B0 top (`eco/c0.mk`), D0 at 1.1 GHz with spare cells at every level, and E0 in metal alone on D0's spares (`e0/e0.mk`), each held by sign-off's frozen check.
- Flat timing of the whole slice (`make flat-timing`) meets setup and hold in every revision, and the crossings between `core_clk` and `axi_clk` tolerate the skew in the table above (`make REV=a0 crossing-skew`).
- The hand-off views of every revision (`make views`, written on run 25's layouts and, for E0, run 26's) and the integration guide ([doc/integration.rst](doc/integration.rst)).

Open:

- The top's ir check, in every revision (`tool:` in `signoff/pending`). It attaches each partition's whole power to one node at `u_result` and reads 3.82% (VDD) and 4.30% (VSS) in A0 to C0 and 1.75% and 1.96% in D0 and E0, against 1.2%. `make flat-ir` stands in with every partition's cells, macros and grid in place and passes (table above).
- The top's drc item `rule/M4.W.3`, in every revision (`tool:` in `signoff/pending`). The top's DRC draws the SRAMs nested in the partitions' GDS without their LEF pins, so the partitions' M4 via landings on the SRAM supply rails stand alone. `make nested-pins` stands in and finds every marker on such a rail, and the partitions' own runs, which add the pins, pass drc.
- The sign-off's drc checks a sample of 10 um windows. With two more draws (`--seed` 41 and 42), 471 of the A0 top's 1,160 windows and 466 of the D0 top's have been checked at least once in run 25, with no judged marker outside the M4.W.3 class; one more draw each brought the B0, C0 and E0 tops to 366, 366 and 365 windows and the D0 bank and result partition to 60 and 59 of 182, with no judged marker in the partitions ([runs/25](runs/25_clean_rebuild.rst)). Most windows of every level have never been checked.
- `make REV=d0 partition-budgets` fails: on the routed D0 top the result partition's verdict outputs need 488.3 ps against the 450 ps in its constraints, and the read data of `u_bank0`, `u_bank2` and `u_bank3` 508.5, 452.3 and 626.2 ps against 450 ps (E0 alike). A derived verdict budget of 505 ps left global-route overflow in twelve layouts ([runs/24](runs/24_axi_reset_rebuild.rst)), so the partition keeps 450 ps. On A0 to C0 six groups are over their budgets. Every such path meets in the tops' sign-off and in flat timing, and the released partitions are not changed.
- R20 of the third design review (the result partition's verdict and scan pins are not held to the logic column), in every revision: held there in A0, global routing overflowed by 3 tracks, and D0 keeps A0's pin placement (D5).
- The B0 and C0 sign-off configurations can't restate B0's 10 ps and 120 ps, since the locked limits already set A0's values; B0's constraints carry them, and the slack and electrical checks time those. D0's locked limits state them.
- Weaknesses. The partitions' `.latency` files give the clock insertion delay behind an ideal edge at the clock pin, about 11 ps below the sign-off's figure, because the views are written without the driving cells. The hand-off SDC of the A0 and B0 bank fixes its port budgets to the register that the layout tool's timer found, so read back in OpenSTA its setup is +22.0 ps where the sign-off gives +30.1 ps. The hand-off SPEF is the flow's own extraction, and read back with it the A0 top's setup is +23.4 ps where the sign-off's parasitics give +38.7 ps, on the path from `u_axi.xfer_req` into `u_bridge` (run 25, [doc/integration.rst](doc/integration.rst)). The sign-off's mutation check still lists the proved mutants as survivors, and three proofs rest on an environment that the top gives but that is assumed (`done_reset`, `aligned_request`, `store_full`). Only 2 of the 20 reset phases of the directed test `readies_in_reset` catch the third fault of release 1.3. The 40-cycle AXI4-Lite bound leaves out the cycles in which a core reset holds an access (55 to 56 cycles with a reset of 100 cycles).

## How to build and test

You need the machine's EDA tools: synthesis, the layout tool, the simulator and the equivalence checker named in [tools/README.rst](tools/README.rst) (`tools/required.sh` lists every command), OpenROAD, KLayout with its Python module for the picture, Verilator, Yosys, and the `signoff` command, which is the project's sign-off.
Make `build/` a link to a folder of your own, since a build takes a few gigabytes.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutation checks, C0's, D0's and E0's design descriptions and bench on their patched copies, the mutant proofs, the partition-settings test, placement of every level, scan shift, equivalence of the bank, the target checks and the early sign-off of every level (about 25 minutes) |
| `make all` | Places and draws every level, the partitions first |
| `make place-pme_bank` | One level through detailed placement and its reports (also `synth-`, `floorplan-`, `abstract-`) |
| `make REV=d0 LEVEL=pme_bank place` | The same for a D0 level, into `build/LEVEL_d0/` (also `make d0-place-pme_bank` and the other steps) |
| `make LEVEL=pme_bank equiv` | Proves a level's placed netlist equal to its RTL |
| `make readme-picture` | Draws `doc/images/pme_top_routed.png`, the floorplan picture above, from the routed D0 top and partitions |
| `make views` | Writes the hand-off views of every revision and level (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, pin map) into `build/views/REV/LEVEL/` from the routed databases, and fails on a revision not yet routed. `REVISIONS=a0` builds A0 alone, and [doc/integration.rst](doc/integration.rst) describes the files |
| `make signoff` | Routes every level of A0, streams its GDS and runs the whole sign-off of the bank, the result partition and the top, then builds B0 by the ECO round and signs it off, then C0's top, then every level of D0, then E0's top, and runs `make layout-checks` on all five revisions; `SIGNOFF_FLAGS=--record` records the figures, and `C0_SIGNOFF_FLAGS` and `D0_SIGNOFF_FLAGS` those of one revision (D0's also E0's) |
| `make d0-signoff` | Routes, streams and signs off every level of D0 (needs C0's routed top, whose die and pins D0's top takes) |
| `make c0` | Revision C0's top: applies `eco/c0/*.patch` to a copy of the sources (`make c0-sources`, into `build/c0/src/`), synthesizes the patched top, and makes the change on the routed B0 top into `build/pme_top_c0/`; `make c0-paths` times the changed paths on B0 and C0 |
| `make d0-sources` | D0's sources: C0's patched copy with `d0/*.patch`, into `build/d0/src/` |
| `make e0-layout` | Revision E0's top: applies `e0/*.patch` to D0's copy (`make e0-sources`, into `build/e0/src/`), synthesizes the patched top, and makes the change in metal alone on spare cells of the routed D0 top into `build/pme_top_e0/`, with its report in `reports/eco/e0.rpt`; `make e0-signoff` signs it off, and `make e0-fit-selftest` shows the stage stop where the spares within reach are too few |
| `make REV=d0 spare-inventory` | The spare groups of every level: complete groups, share, reach and those by the AXI4-Lite slave (`REV=e0` also lists the spares that E0 took) |
| `make b0-pme_bank` | The B0 ECO round on one routed A0 level, into `build/LEVEL_b0/` (also `b0-pme_result`, `b0-pme_top`, `b0-all`) |
| `make layout-checks` | The project's own checks of the routed A0 levels, each also on a damaged input; `REV=b0` to `REV=e0` run them on the other revisions |
| `make REV=d0 partition-budgets` | The partitions' input budgets against a routed top (REV=a0 to d0) |
| `make REV=d0 LEVEL=pme_bank handoff-sdc` | Reads a D0 partition's hand-off SDC back and compares its setup slack with the sign-off's (`make handoff-sdc-selftest` shows it failing on A0's bank SDC) |
| `make mutant-proofs` | Proves the mutants that the benches leave alive, and the bank window's unselected `tag_prefix` entry, equal to the original design at their level's outputs, each proof also seen to fail with its condition removed |
| `make path-excerpts` | Writes `runs/signoff/paths.txt`, the worst setup and hold paths of every sign-off run with where they run on the floorplan |
| `make flat-timing`, `make flat-ir` | Flat timing and the flat static IR drop of the slice, from the three sign-off runs' layouts, parasitics and powers (`REV=d0` for D0) |
| `signoff run signoff/pme_top.toml --only lock,design,bench` | The bench on the RTL, as sign-off runs it |
| `make d0-sources && signoff run signoff/pme_top_d0.toml --only lock,design,bench` | The same for D0, on its patched copy (in CI, as are C0's and E0's) |

Every stage writes a database under `build/LEVEL/` and reruns only when the content of its inputs changes.
Runs use 8 threads, so they repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `macros/` | Simulation models of the SRAMs and the clock gate cells |
| `model/`, `tb/` | Reference model and top-level testbench |
| `constraints/` | SDC by level and mode, D0's as `LEVEL.d0.MODE.sdc` |
| `flow/` | Layout scripts, one per stage, and the settings of each level; D0's settings are `LEVEL.d0.mk`, which include A0's |
| `tools/` | The tool commands, the synthesis script and the tool versions |
| `checks/` | The project's own checks and the CI script |
| `tests/` | The mutant proofs and the damaged inputs of the own checks' self-tests |
| `signoff/`, `design.json`, `designs/` | Sign-off configuration and the specification's locked limits; C0's and D0's design descriptions are in `designs/` |
| `runs/` | The table of runs and a record of each run that decided something |
| `eco/` | The B0 ECO round, C0's patches and change, and E0's change on spare cells |
| `d0/` | D0's RTL patch, its make include and the model of its register files' clock gate |
| `e0/` | E0's RTL, model and bench patches and its make include; the change's scripts are `eco/e0*` |
| `doc/` | Specification, interface, design review, integration guide |
