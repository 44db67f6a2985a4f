# Chinhoyi-PME

Chinhoyi-PME is the payload signature matcher for one 25GbE port of a 400G network security processor, which has 16 such slices.
It scans every 32-bit payload word against 1,792 programmable signatures and returns one 128-bit verdict per packet, with AXI4-Lite access to its prefix, suffix and rule tables and to one 64-bit counter per pattern.
It is built in ASAP7 as three levels: the bank partition `pme_bank` (56 prefixes, four 256x128 SRAMs) placed four times, the result partition `pme_result` (four 256x128 SRAMs and eight 128x64 register files), and the top `pme_top`, which also carries the packet buffer's 528-bit bus from the west edge to the east edge.
Revisions A0 to C0 run at 1.0 GHz, and D0 is the 1.1 GHz grade, which drops into the same place in the chip and carries spare cells at every level.
E0 adds a table write lock to D0 as a change in metal alone, made from D0's spare cells.

![Routed D0 top of run 24, with spare cells, 393 x 283 um: the four banks and the result partition in one row, their SRAMs and register files drawn by kind and the standard cells shaded, with the top's own cells in the strips and channels](doc/images/pme_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports, registers and the outcome of every collision), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

This is release 1.3 of the slice, with five revisions.
A0 is the slice as the flow builds it, B0 is A0 after one ECO round for 10 ps of hold uncertainty and 120 ps of transition, C0 adds AXI4-Lite error responses to B0 by a functional ECO on the routed B0 top, D0 is the 1.1 GHz grade, implemented anew at every level from C0's RTL with spare cells in its base layers, and E0 adds the table write lock to D0 in metal alone.

Release 1.3 mends three faults of the AXI4-Lite slave and the core reset that every revision carried: a write cut off by a core reset was carried out with the next write's data, a held read waited behind every write accepted after it, and the AXI4-Lite readies could still be open at the first edge at which the core logic was reset.
The RTL of every revision is frozen at commit 490175b: A0 and B0 use `rtl/` as it stands, C0 applies `eco/c0/rtl.patch`, D0 applies `d0/rtl.patch` on top of C0's, and E0 applies `e0/rtl.patch` on top of D0's.
Every level of every revision was then built again from an empty build folder with the scripts of commit 17a2084, each by its own stage (B0 by the ECO round on the new A0 levels, C0 by its change on the new B0 top, E0 by its change on the new D0 top), and each level was signed off once with `--record`.
This is run 24 ([runs/24](runs/24_axi_reset_rebuild.rst)), made step by step in one build folder, not as one `make signoff` from a clean checkout.
Only the top's RTL changed, so A0's partitions came out byte for byte as in run 22 and B0's and D0's partitions with run 22's sign-off figures, and the tops of every revision are new.
Every figure below comes from run 24 unless another run is named.

Run 24's sign-off verdicts, with setup at SS and hold at the worst corner:

| Level | A0 | B0 | C0 | D0 | E0 |
|---|---|---|---|---|---|
| `pme_bank` | PASS, +30.1 / +11.7 ps | PASS, +26.7 / +10.3 ps | B0's | PASS, +10.8 / +6.4 ps | D0's |
| `pme_result` | PASS, +34.9 / +12.7 ps | PASS, +34.8 / +7.7 ps | B0's | PASS, +43.5 / +10.0 ps | D0's |
| `pme_top` | OPEN (ir, drc), +38.7 / +10.7 ps | OPEN (ir, drc), +38.7 / +8.3 ps | OPEN (ir, drc), +38.0 / +8.3 ps | OPEN (ir, drc), +42.5 / +8.1 ps | OPEN (ir, drc), +7.0 / +8.2 ps |

The top is SIGNOFF OPEN in every revision only on the `tool:` rows ir and drc of `signoff/pending` (3,510, 3,614, 3,718, 3,304 and 3,304 M4.W.3 markers on nested SRAM supply pins, and 3.82%/4.30% or 1.75%/1.96% at the one node of `u_result`), with `make flat-ir` and `make nested-pins` standing in.
The own checks of run 24 passed 22 of 22 on A0, 12 of 12 on B0, 15 of 15 on C0, 16 of 17 on D0 and 15 of 16 on E0, where `make partition-budgets` fails: the routed D0 top needs the verdict outputs 488.3 ps before the clock against the result partition's 450 ps, and the bank's read data 508.5, 452.3 and 626.2 ps against 450 (E0: 488.0, 509.3 and 626.3 ps), which the pending list names.
E0's flat timing meets setup at SS by 3.5 ps, and E0's crossings tolerate `axi_clk` up to 36.4 ps late and 3.5 ps early (`make REV=e0 crossing-skew`).

The table of targets below still gives the figures of runs 21 to 23 and has not yet been restated for run 24; the status above and [runs/24](runs/24_axi_reset_rebuild.rst) give run 24's.
The setup, hold, power and IR figures are estimates, since the SRAM and register file views exist only at 0.7 V and 25 C and are derated at SS.

| Target | Specification | A0 | B0 | C0 | D0 | E0 |
|---|---|---|---|---|---|---|
| Clock | 1.0 GHz; D0 and E0 1.1 GHz | 1.0 GHz | 1.0 GHz | 1.0 GHz | 1.1 GHz, `axi_clk` 550 MHz | 1.1 GHz, `axi_clk` 550 MHz |
| Throughput, 16 to 375-word packets | at least 781.25 Mwords/s | 1000.0 Mwords/s | the same RTL | 1000.0 Mwords/s | 1,100 Mwords/s (the testbench's `throughput_mwps` reads 1000.0, since it counts accepted words per 1,000 cycles) | 1,100 Mwords/s (the testbench's `throughput_mwps` reads 1000.0, since it counts accepted words per 1,000 cycles) |
| Verdict latency | at most 20 cycles | 17 cycles | the same RTL | 17 cycles | 17 cycles | 17 cycles |
| AXI4-Lite responses | C0 to E0: DECERR in the unused region, SLVERR when misaligned, no effect and zero data | every response OKAY | every response OKAY | as specified | as specified | as specified, and with `TABLE_LOCK` set every blocked table write gets SLVERR |
| Setup at SS, routed | met | bank +30.1 ps, result +34.9 ps, top +65.9 ps; flat +59.8 ps | bank +26.7 ps, result +34.8 ps, top +65.9 ps; flat +59.3 ps | top +65.9 ps; flat +59.3 ps | bank +10.8 ps, result +43.5 ps, top +12.8 ps; flat -2.0 ps (own check, open) | top -26.8 ps, 5 endpoints on the crossing from `u_axi.xfer_addr[14]` into `u_bridge` (fails) |
| Hold at SS, TT and FF | met with A0's 5 ps and B0's 10 ps of uncertainty (C0 to E0 as B0) | bank +11.7 ps, result +12.7 ps, top +7.9 ps; flat +7.7 ps at FF | bank +10.3 ps, result +7.7 ps, top +11.3 ps; flat +7.7 ps at FF | top +11.3 ps; flat +7.7 ps at FF | bank +6.4 ps, result +10.0 ps, top +6.3 ps; flat -0.5 ps at FF (own check, open) | top +6.0 ps |
| Max transition on data | 180 ps (A0), 120 ps (B0 to E0) | worst 146.3 ps (bank) | worst 108.3 ps (bank), 82.9 ps (top) | top 82.9 ps | worst 111.9 ps (result) | worst 112.8 ps (a spare buffer) |
| Clock transition | 100 ps, clock pins 60 ps at TT | met at every level | met at every level | met | met at every level | met |
| ECO changes | B0: at most 4% added or resized, 2% moved, against A0; C0: at most 1% added, resized or removed, against B0 |  | bank 0.93% and 0%, result 0.35% and 0.014%, top 1.72% and 0% | top 14 added, 1 removed, 0 resized, 0 moved (0.092%) | built anew; the top's outline, ports, pins and pin order are C0's (frozen check) | metal only: 54 spare cells used, 100 nets changed, no cell added, removed, resized or moved (frozen check on base layers, clock tree, ports, pins, pin order and outline against D0: pass) |
| SLVT share | at most 32% of cells | bank 6.8%, result 0.9%, top 0% | bank 6.8%, result 1.0%, top 0% | top 0% | bank 7.5%, result 12.3%, top 0% | top 0% (D0's cells) |
| Hold buffers | under 10% of cell area (8% top) | bank 1.69%, result 3.57%, top 4.27% | bank 1.88%, result 3.62%, top 4.98% | top 4.98% | bank 2.12%, result 2.12%, top 7.47% | top 7.47% (D0's cells) |
| Static IR drop | 0.8% partition, 1.2% top, 2% in all, at the revision's clock | bank 0.47%, result 0.75%; top 3.82% on VDD and 4.30% on VSS by the sign-off, which puts each partition on one node (open, `tool:`); flat, the top's grid 1.16% to `u_result`'s pins and the slice 1.40% | as A0 | as A0 | bank 0.34%, result 0.46%; top 1.75% on VDD and 1.96% on VSS by the sign-off (open, `tool:`); flat, the top's grid 0.23% to `u_result`'s pins and the slice 0.69% on VDD and 0.62% on VSS | as D0 (open, `tool:`) |
| Power at the revision's clock, on the testbench's workload |  | top 154.0 mW in the sign-off, result partition 62.9 mW | top 154.1 mW, result partition 62.9 mW | top 154.1 mW | top 129.2 mW in the sign-off, result partition 28.8 mW with each register file at the specification's 0.99 mW | top 129.2 mW |
| DRC, sampled by the sign-off | clean | bank and result clean in 37 of 182 windows; top 2,836 M4.W.3 markers on nested SRAM pins in 232 of 1,160 windows (open, `tool:`) | as A0 | as A0 | bank and result clean; top 3,364 M4.W.3 markers on nested SRAM pins (open, `tool:`) | top 3,416 M4.W.3 markers on nested SRAM pins (open, `tool:`) |
| Global route overflow | none | none at any level | the ECO reroutes its changed nets on the A0 routes | C0 reroutes its 24 changed nets on the B0 routes | none at any level, with 15% of the tracks kept back at the bank and the top and 10% at the result partition | E0 reroutes its 100 changed nets on D0's routes, with no router marker |
| Utilization at the floorplan | bank 50%, result 54% | bank 49.5%, result 53.9% (the 54% width rounded to whole sites) | frozen | frozen | bank 50%, result 54%, each from its own cell area with its spares | D0's |
| Die area | bank 16,450 to 16,960 um², result 15,200 to 16,280, top 109,000 to 112,000 | bank 16,791, result 15,879, top 111,285 | frozen | frozen | bank 16,934, result 16,045, top 111,285 (A0's) | D0's |
| Cells, synthesized | bank 28,000, result 18,000, top 8,000 (ceilings twice that) | bank 25,962, result 15,175, top 4,000 | the same netlists | top 4,011 from the patched RTL | bank 26,523, result 15,901, top 4,003 | top 4,031 from the patched RTL |
| Spare cells | about 2% of a partition's cells, one group within 20 um of every cell, four or more by the AXI4-Lite slave and bridge | | | | bank 54 groups, 1.89% of its cells; result 31 groups, 1.83%; top 95 groups, one within 20 um of every cell outside the pass-through strips and six by the slave and bridge | 54 spare cells used, 1,181 left in the top |
| Line and branch coverage | at least 90% | 99.7% lines, 99.66% branches | the same RTL | 99.7% lines, 99.66% branches on the patched RTL | 99.70% lines and 99.66% branches on the slice, 99.15% and 99.16% in the result partition, 100% in the bank | 99.7% lines and 99.7% branches on E0's RTL |

## What is closed and what is open

Closed in every revision:

- Specification, reference model, RTL of every unit at full size, and a self-checking testbench of eleven runs (twelve on C0 and D0) that passes on the RTL, on both netlists of every level from random starts, and on the RTL as the mutation run reads it. The random runs repeat exactly with their seed ([runs/15](runs/15_tests_mutants_repeat.rst)). The cases of the second design review (R16 to R19) are directed tests; R17 was a fault and is fixed.
- Mutation checks at every level pass their bars. The mutants that the benches leave alive are each proved to change no output of their level, against the units around them (`make mutant-proofs`, eleven proofs, in CI), or a test was added that catches them ([runs/19](runs/19_c0_release.rst)). D0's survivors in runs 21 and 22 are mutants that these proofs already cover (`cancel_prefix`, `rule_enable`, `tag_align`), in RTL that D0 keeps byte for byte, and E0's mutation run on its RTL leaves only `tag_align` ([runs/21](runs/21_d0_release.rst), [runs/22](runs/22_d0_spares.rst)).
- Line and branch coverage above 90%, in CI.
- Every level meets its utilization start, every level with a die-area goal meets it (the D0 top keeps A0's 111,285 um²), and global routing ends with no overflow at every level, where the flow stops on any ([runs/13](runs/13_result_outline_54.rst), [runs/14](runs/14_global_route_overflow.rst), [runs/20](runs/20_d0_first_pass.rst)).
- Every check of `signoff` at the bank and the result partition in A0, B0 and D0, and every check but ir and drc at the top in A0 to D0, which are open as faults of the command (below).
- B0 by a scripted ECO round on each routed A0 level (`eco/eco.mk`), and C0 by a scripted functional change on the routed B0 top (`eco/c0.mk`, `eco/c0.tcl`), each held by sign-off's frozen check ([runs/16](runs/16_b0_eco.rst), [runs/19](runs/19_c0_release.rst)). The C0 change stops with a message when an added cell has no placed neighbour (`make c0-neighbour-selftest`).
- D0 at 1.1 GHz at every level, from the same verdict-path stages as A0 (D1), with each partition sized from its own cell area (D2), the register files' clocks gated, which takes the result partition from 62.9 mW at 1.0 GHz to 28.7 mW at 1.1 GHz with each register file charged 0.99 mW (D3), `axi_clk` generated from `core_clk` in both modes (D4), and the top's outline, ports, pins and pin order held to the routed C0 top by sign-off's frozen check ([runs/20](runs/20_d0_first_pass.rst), [runs/21](runs/21_d0_release.rst), [doc/design_review.rst](doc/design_review.rst)).
- D0 with spare cells at every level (`flow/spares.tcl`, planned in [doc/plan.rst](doc/plan.rst)): about 2% of each partition's cells in groups spread by logic density with one within 20 um of every cell, and at the top one group within 20 um of every cell outside the pass-through strips, six by the AXI4-Lite slave and bridge and a spare flop of each clock within 20 um of that clock's flops (`make REV=d0 spare-inventory`, E3, E4, E5). Each partition keeps D0's height, and the top keeps C0's outline, ports, pins and pin order (sign-off's frozen check) ([runs/22](runs/22_d0_spares.rst)).
- D0's hand-off views were written again on run 22's layouts (`make views REVISIONS=d0`), and each partition's hand-off SDC read back gives the sign-off's setup slack (`make REV=d0 LEVEL=pme_bank handoff-sdc`: bank +10.8 ps, result +43.5 ps).
- The result partition's `vd_ready` budget is derived from the top (450 ps outside, the top's own 64.5 ps and 15.5 ps of margin, 530 ps), and the partition closes against it; `make REV=d0 partition-budgets` passes, with `vd_ready` arriving at 525.5 ps.
- The result partition routes with 10% of its tracks kept back, where D0 had 8%, after two changes at the congestion's cause: two macro pitches between the register file rows and the read band's cap from 40 um below the upper rule tables ([runs/22](runs/22_d0_spares.rst)).
- The three D0 copies of shared scripts are gone: the shared scripts take D0's settings as parameters with A0's values as defaults, every stage's inputs follow its script setting, and the D0 top reads the frozen die and pins from C0's database. A0's, B0's and C0's seven final DEFs came out byte for byte as before after each change ([runs/22](runs/22_d0_spares.rst)).
- E0's function: `TABLE_LOCK` in *Chinhoyi-PME ports and registers*, the RTL patch, and the bench and model patches, whose tests run in four of the twelve runs and pass on E0's RTL with 99.7% line and branch coverage, in CI. E0's stage maps the lock onto spare cells in metal alone (`make e0-layout`, E1, E2, E6), and stops on too short a reach (`make e0-fit-selftest`).
- The project's own checks after sign-off (`make layout-checks`, `REV=b0`, `REV=c0`, `REV=d0`, `REV=e0`): four-state simulation, a scan shift through all 24 chains, the chain order of C0 against B0 and of E0 against D0, utilization and scan targets, SLVT and hold buffer shares, clock insertion delay, flat timing, the flat IR drop of the whole slice split between the top's grid and each partition, SRAM power for IR, the nested SRAM pins under the top's M4.W.3 markers, and on D0 and E0 the spare inventory and the partitions' input budgets against the top. Each check is also run on a damaged input and seen to fail. In run 21, 22 of 22 passed on A0, 12 of 12 on B0 and 15 of 15 on C0, in run 22, 15 of 16 on D0, and in run 23, 15 of 16 on E0, where flat timing misses (below).
- The hand-off views of every revision (`make views`) and the integration guide ([doc/integration.rst](doc/integration.rst)).
- The bank's synthesis warnings about `u_window.tag_prefix[7]` (an entry that no index selects), explained in [tools/synthesis_findings.rst](tools/synthesis_findings.rst) and proved harmless by `make mutant-proofs`.

Open:

- The top's ir items, in every revision (`tool:` in `signoff/pending`): the top's static IR check attaches each partition's whole power to one node, at `u_result`, and reads 3.82% on VDD and 4.30% on VSS in A0 to C0 and 1.75% and 1.93% in D0, against 1.2%. `make flat-ir` stands in, with every partition's cells, macros and grid in place: in A0 to C0 the whole slice drops 1.40% on each rail against 2% and the top's grid 1.16% and 1.17% to `u_result`'s pins against 1.2%, and in D0 0.64% on VDD and 0.59% on VSS and 0.24% on VDD and 0.23% on VSS to `u_result`'s pins ([runs/17](runs/17_closure_rebuild.rst) quotes the lines).
- The top's drc item `rule/M4.W.3`, in every revision (`tool:` in `signoff/pending`): the top's DRC draws the SRAMs nested in the partitions' GDS without their LEF pins, so the partitions' M4 via landings on the SRAM supply rails stand alone. Run 21 found 2,836 markers in A0 to C0 and 3,312 in D0. `make nested-pins` stands in and shows every marker on such a rail, and the partitions' own runs, which add the pins, pass drc.
- The sign-off's drc checks a sample of each die's 10 um windows, not the whole die. Further draws (`--seed`) beside run 21 brought the windows checked at least once to 108 of 182 for B0's bank and 105 for its result partition (ten draws), 682 of 1,160 for the C0 top (seven draws), 576 and 574 for the A0 and B0 tops (five draws), and 90 and 80 of 182 for D0's bank and result partition (four draws), so the rest have never been checked by the kit's deck, and no judged marker outside the top's M4.W.3 class was found in them ([runs/21](runs/21_d0_release.rst)).
- E0 is not signed off. Its change on the D0 top uses 54 spare cells and changes 100 nets in metal alone, with no router marker and every changed net at or under 115.1 ps, but the lock's read decode loads `u_axi.xfer_addr[14]`, whose path into `u_bridge` then misses setup at SS by 47.7 ps on the flow's wires (E7's crossing). E0's sign-off (run 23) gives SIGNOFF FAIL on slack, -26.8 ps at SS over 5 endpoints, with ir and drc open on the `tool:` rows and every other check passing, the frozen check and equivalence with E0's resynthesized top among them ([runs/23](runs/23_e0_change.rst)). Its own checks pass 15 of 16, every chain in D0's order among them, and flat timing fails on the same crossing; its hand-off views were not written. A fix reads such a register through a spare buffer placed beside it.
- D0's flat timing across the levels (`make REV=d0 flat-timing`, an own check) misses by 2.0 ps of setup at SS on `vd_data[70]` out of the result partition and by 0.5 ps of hold at FF into `u_ingress.packet_count[21]`, where the top's sign-off, through the partitions' views, gives +12.8 ps and +6.3 ps. The partitions kept under 11 ps of margin for the difference.
- `make partition-budgets` on A0, B0 and C0 as built puts two groups over their budgets in each: `u_bank0`'s broadcast and register bus at 615.0 ps against 550, and `vd_ready` at 519.2 ps against 500. Their sign-off passes those paths through the partitions' views, and their layouts may not change ([runs/22](runs/22_d0_spares.rst)).
- Release 1.3 has not been rebuilt whole from a clean checkout. On D0 with spares, the sign-off draw and one further draw have checked 58 of the bank's 182 windows and 57 of the result partition's, and only the sign-off draws have run on the D0 and E0 tops (232 of 1,160 windows each), with no judged marker outside the top's M4.W.3 class ([runs/22](runs/22_d0_spares.rst)).
- R20 of the third design review (the result partition's verdict and scan pins are not held to the logic column), in every revision: held there in A0, global routing overflowed by 3 tracks, and D0 keeps A0's pin placement (D5).
- The B0 and C0 sign-off configurations can't restate B0's 10 ps and 120 ps, since the locked limits already set A0's values; B0's constraints carry them, and the slack and electrical checks time those. D0's locked limits state them.
- Weaknesses: the partitions' `.latency` files give the clock insertion delay with an ideal edge at the clock pin, about 11 ps below sign-off's figure, because the views are written without the driving cells. The hand-off SDC of the A0 and B0 bank fixes its port budgets to the register that the layout tool's timer found, so read back in OpenSTA the bank's setup is +21.3 ps where sign-off gives +30.1 ps; D0's is written against sign-off's register. The A0 to C0 levels route globally on a 15% cut and D0's result partition on 10%, and detailed routing clears each with no marker. D0's placed timing was met at the first placement, so no threshold voltage or RTL change for timing was needed, and `make flat-ir` was run on the routed D0 levels, not before the first route. The sign-off's mutation check still lists the proved mutants as survivors. Three proofs rest on an environment that the top gives but that is assumed (`done_reset`, `aligned_request`, `store_full`). The D0 top's `vd_ready` reaches the result partition at 525.5 ps, 4.5 ps inside its derived budget, since the spares lengthened the top's own path from 64.5 to 75.5 ps. The D0 top's hold buffers take 7.47% of its cell area against under 8%. The write that crosses a core reset in flight is carried out with the next write's data in D0's RTL (a probe in E0's development, not a bench test), which contradicts the reset table's "carried out after the core reset ends"; E0 keeps it.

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
