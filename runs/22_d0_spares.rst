22 D0 with spare cells
======================

Run 22 rebuilt every D0 level with spare cells in its base layers, in the main build with 8 threads, and signed each level off.
It took up three findings of the release 1.2 review in the same rebuild: the result partition's ``vd_ready`` budget, that partition's routing margin, and the three D0 copies of shared scripts.
The layouts below were built from the scripts and settings of commit 071c452.

A0, B0 and C0 stay as they were
-------------------------------

The shared scripts now take D0's settings as parameters with A0's values as defaults, and the spare groups are added only where a level's settings ask for them.
To show that A0, B0 and C0 still come out as run 19 built them, their seven final DEFs were first built from commit 63c5490, the commit that run 21's clean rebuild and the review's rebuild had shown to give run 19's layouts, and then again after each change to a shared script.
Each stage whose script changed ran again and wrote the same database byte for byte, so the later stages did not rerun, and every final DEF kept its digest:

.. code-block:: text

   d07f59db7a5203368f3003feedcbe2fe15bc85c58a8f631126790640ac2f071b  build/pme_bank/final.def
   7fff517f478dc4f58f3061d8351329f572a0b4f48d7a6fcf8612a4b46e745e63  build/pme_bank_b0/final.def
   1f665855fa78fc11cf2d4dfc628622f82b9d6753f981e32fc9664ed44a0f7a92  build/pme_result/final.def
   51c3cb2fad0e0da68d0892a7754b5dba7aa070fd33090413c142e97c1f5d8dee  build/pme_result_b0/final.def
   73436de7896ef48b7acb08bd21e691c0bf89c96cc365f5ddf8658d478f4e53b1  build/pme_top/final.def
   b55c43bda13025c415a4caf0e0693021e9d676ed70ad11d9e4def5affc0a3bc5  build/pme_top_b0/final.def
   f7159bf4b4fb3778b336a5faf5ae8f8c63fe113e22f0d9a72cdd2fb4d1b4c744  build/pme_top_c0/final.def

.. list-table:: Rebuilds of A0 to C0 (8 threads)
   :header-rows: 1

   * - Commit
     - Change
     - Stages that ran again
     - Final DEFs
   * - 63c5490
     - none (reference)
     - every stage
     - the digests above
   * - 625796c
     - clock tree, result grid and top floorplan scripts take D0's settings as parameters
     - result grid, each level's clock tree, the top's floorplan
     - the same
   * - 7279b7c
     - spare groups, the tracing procedure shared with scan stitching, the bank's fixed height
     - each level's floorplan, global placement and scan stitching
     - the same
   * - 3674c51
     - SRAM clock pins on true leaves, where a level asks for it
     - each level's clock tree
     - the same

Spare cells
-----------

``flow/spares.tcl`` adds the groups at the end of global placement, as *Chinhoyi-PME plan* gives them.
Each kind takes the master that the level's netlist uses most among the cells that synthesis may use.

.. list-table:: Spare inventory of run 22 (``make REV=d0 spare-inventory``)
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of the level's cells
     - Area
     - Farthest logic cell from a group
   * - bank
     - 54
     - 756 of 39,516
     - 1.89%
     - 80.3 um² (1.41% of the cell area)
     - 15.7 um
   * - result
     - 31
     - 434 of 23,758
     - 1.83%
     - 46.1 um² (1.35%)
     - 16.9 um
   * - top
     - 95
     - 1,330 of 17,685
     - 7.52%
     - 144.1 um² (6.10%)
     - 19.4 um, six groups within 20 um of the AXI4-Lite slave and bridge

Each group holds one SDFHx1_ASAP7_75t_R, two NAND2x1, two NOR2x1, one AND2x2, OR2x2, AOI21x1, OAI21x1 and AO22x1, two inverters (INVx1 in the partitions, INVx2 at the top), one BUFx4 and one TIELOx1, each kind of the threshold voltage that the level uses most for it.

Every group is complete, every unused spare input is on its group's tie net, and every logic cell of a partition lies within 20 um of a group (``make REV=d0 spare-inventory``).
At the top, one cell of the verdict path's repair lies 21.6 um from the nearest group, within the check's 25 um for cells that repair moved after the groups were placed, and four groups lie within 20 um of the AXI4-Lite slave and bridge.

Finding 1, the ``vd_ready`` budget
----------------------------------

The result partition now takes ``vd_ready`` at 530 ps after the clock, derived from the top: the slice's 450 ps outside, the top's port buffer and reset gate, which took 64.5 ps in run 21, and 15.5 ps of margin.
The partition was synthesized and closed against that budget.
``make REV=d0 partition-budgets`` passes on the rebuilt top, where ``vd_ready`` arrives 525.5 ps after the top's mean clock arrival, within the 530 ps.
The top's own path grew with the spares from 64.5 to 75.5 ps, so 4.5 ps of the stated 15.5 ps are left.

On A0, B0 and C0 as built, with no layout change, the check gives two groups over their budgets in each revision:

.. code-block:: text

   a0: u_bank0  bc_* rb_req rb_write rb_addr* rb_wdata*  arrives  615.0 ps after the mean, budget 550.0 ps, OVER
   a0: u_result vd_ready                                 arrives  519.2 ps after the mean, budget 500.0 ps, OVER
   b0: u_bank0  bc_* rb_req rb_write rb_addr* rb_wdata*  arrives  615.0 ps after the mean, budget 550.0 ps, OVER
   b0: u_result vd_ready                                 arrives  519.2 ps after the mean, budget 500.0 ps, OVER
   c0: u_bank0  bc_* rb_req rb_write rb_addr* rb_wdata*  arrives  615.0 ps after the mean, budget 550.0 ps, OVER
   c0: u_result vd_ready                                 arrives  519.1 ps after the mean, budget 500.0 ps, OVER

Every other group of those tops arrives within its budget.
These paths pass the tops' sign-off, which times them through the partitions' views as built, so the partitions had the slack that their budgets did not grant.
The check stays out of A0's to C0's own checks, since their layouts may not change.

Finding 2, the result partition's routing margin
------------------------------------------------

D0's result partition had routed only with 8% of its tracks kept back.
A first route with 15% kept back and no rounds of rerouting showed where the column runs out of tracks: a band across the back-to-back middle pair of register files, in the gap between their two rows, and the logic column between the lower rule tables.
Logic that serves both counter channels had been placed in both channels, and its nets cross the middle pair through that 2.16 um gap, since the register files close M1 to M4.
The lower tables' address and write pins, at the top of those tables, meet the upper tables' read data in the column.

Two changes were made at those causes.
The register file rows stand two macro pitches apart (``COUNTER_ROW_GAP``), with the upper row under the north edge.
The read band's density cap starts 40 um below the upper pair, over the lower tables' address and write pins, where it started 20 um below.
Each variant was judged at global route, with spares and the 530 ps budget, at 4 threads:

.. list-table:: Result partition, first route and route after repair (tracks over)
   :header-rows: 1

   * - Row gap
     - Read band from
     - Tracks kept back
     - First route
     - After repair
   * - 1 pitch
     - 20 um
     - 15%
     - 971
     - 
   * - 1 pitch
     - 20 um
     - 10%
     - 103
     - 
   * - 2 pitches
     - 20 um
     - 15%
     - 532
     - 
   * - 2 pitches
     - 20 um
     - 12%
     - 17
     - 
   * - 2 pitches
     - 20 um
     - 10%
     - 5
     - 
   * - 2 pitches
     - 30 um
     - 12%
     - 2
     - 
   * - 2 pitches
     - 30 um
     - 10%
     - 0
     - 5
   * - 2 pitches
     - 40 um
     - 12%
     - 0
     - 17
   * - 2 pitches
     - 40 um
     - 10%
     - 0
     - 0

Mirroring the lower tables north to south, so that their read pins face the upper tables', gave 86 tracks over at 12% and was dropped, and a placement density of 0.68 gave 30.
The partition is built with two pitches, the band from 40 um and 10% of the tracks kept back, where D0 had 8%, and its detailed routing ends with no marker.
The remaining margin is small: 12% still overflows after repair, in the west counter channel.

The bank
--------

The bank's first sign-off with spares failed the electrical check: 13 clock gate pins reached 133 ps of slew against 120.
Its SRAMs' clock pins had been hung on a net that fed 11 leaf buffers and three clock gates as well as registers.
Hung on true leaves instead (``CTS_MACRO_LEAVES_ONLY``), two SRAMs shared one leaf, whose registers' clock pins reached 74.9 ps at TT against 60, and those leaves also left one track over at the upper east SRAM's control pin corner in the first route.
So each SRAM clock pin now takes a buffer of its own two levels above a true leaf (``CTS_MACRO_LEVELS = 2``), as the result partition's SRAMs do in A0.
With that, the bank keeps A0's 50 ps leaves and 15% of its tracks back, and passes sign-off's clock, electrical and slack checks.

.. list-table:: The bank's clock tree with spares (sign-off at TT and SS)
   :header-rows: 1

   * - SRAM clock pins on
     - Leaves aimed at
     - Tracks kept back
     - Worst clock pin slew at TT
     - Result
   * - any net of the tree with a register
     - 50 ps
     - 15%
     - 133 ps at three clock gates (SS, data limit)
     - electrical fails
   * - true leaves
     - 50 ps
     - 14%
     - 60.6 ps
     - clocks fails
   * - true leaves
     - 45 ps
     - 13%
     - 74.9 ps
     - clocks fails
   * - own buffer, one level above a true leaf
     - 50 ps
     - 15%
     - 60.4 ps
     - clocks fails
   * - own buffer, two levels above a true leaf
     - 50 ps
     - 15%
     - under 60 ps
     - passes

The top
-------

The top's first detailed route with spares left one V6 cut spacing marker on one net through every round of mending, so ``flow/detail_route.tcl`` now reroutes the nets of any marker left from fresh global routes, twice at most, and the top ended with no marker.
Its first spare plan gave each group's flop the clock of the flop nearest it, which put no spare flop of ``axi_clk`` near the AXI4-Lite slave, since the bridge's ``core_clk`` flops lie nearer to most of its groups.
E0's change, which needs a flop on ``axi_clk``, found none within reach on that top.
The rule now also adds a group wherever a flop outside the pass-through strips has no spare flop of its own clock within 20 um, which added one group on ``axi_clk`` and none on the other clocks.
The rule follows each level's clocks, not E0's logic, but it was added after E0's logic was written.

Finding 3, the D0 copies of shared scripts
------------------------------------------

``flow/clock_tree.d0.tcl``, ``flow/pme_result.d0.power.tcl`` and ``flow/pme_top.d0.floorplan.tcl`` are gone.
The shared scripts take their settings (``CTS_KEEP_GATED_MACROS``, ``CTS_MACRO_GATE_CELL``, ``STRAP_OFFSET`` and ``FROZEN_PINS``) with A0's behaviour as the default, and every stage's inputs follow its ``X_SCRIPT`` setting.
The D0 top's die and pins are read from the routed C0 top's database by ``flow/frozen_top.tcl``, which writes them for the floorplan, in place of parsing the C0 DEF's text.
Sign-off's frozen check of the D0 top against C0's outline, ports, pins and pin order passes (below).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pme_bank_d0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pme_result_d0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN pme_top_d0 (not signed off): 28 passed; open: ir, drc; not applicable: antenna, rebuilt, faults, record

The top's ir and drc stay open on the ``tool:`` rows of ``signoff/pending``, which were tried again with sign-off 1.6d: ir reads 1.75% on VDD and 1.96% on VSS at the one node of ``u_result``, and drc 3,364 M4.W.3 markers, every one on a nested SRAM supply pin (``make nested-pins``).
The frozen check holds the top's outline, ports, pins and pin order to C0's.

.. list-table:: D0 with spares in run 22 (sign-off, ``func``; hold is the worst of SS, TT and FF)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold
     - Worst data transition
     - Static IR, own
     - Power
     - Die (um)
     - Cells, synthesized
   * - bank
     - +10.8 ps
     - +6.4 ps
     - 101.8 ps
     - 0.34%
     - 21.0 mW
     - 65.880 x 257.040
     - 26,523
   * - result
     - +43.5 ps
     - +10.0 ps
     - 111.9 ps
     - 0.46%
     - 28.8 mW
     - 62.424 x 257.040
     - 15,901
   * - top
     - +12.8 ps
     - +6.3 ps
     - 84.0 ps
     - 1.75% on VDD and 1.96% on VSS, at the one node of ``u_result`` (open, ``tool:``)
     - 129.2 mW
     - 393.288 x 282.960
     - 4,003

The bench passed its twelve runs on D0's RTL and on both netlists of every level, with ``FIGURE throughput_mwps`` at 1000.0 and a latency of 17 cycles, and the mutation checks passed their bars, leaving the survivors that ``make mutant-proofs`` already proves (bank ``cancel_prefix``, result ``rule_enable``, top ``tag_align``).
The result partition's netlist changed with its ``vd_ready`` budget, from 16,225 to 15,901 cells.

Own checks
----------

``make REV=d0 layout-checks`` passed 15 of 16 steps:

.. code-block:: text

   layout_checks_d0: spare-inventory passed in 10 s
   layout_checks_d0: spare-inventory-selftest passed in 9 s
   layout_checks_d0: partition-budgets passed in 2 s
   layout_checks_d0: flat-timing FAILED in 34 s
   layout_checks_d0: nested-pins passed in 3 s
   layout_checks_d0: macro-power passed in 2 s
   layout_checks_d0: flat-ir passed in 63 s
   15 passed, 1 failed

   flat_timing: func SS setup -2.0 ps, hold 8.0 ps
   flat_timing: func FF setup 203.8 ps, hold -0.5 ps
   flat_ir: PASS, worst drop 0.69% on VDD and 0.62% on VSS, within 2.00%

Flat timing misses by 2.0 ps of setup on ``u_result/u_fifo.vd_data[70]`` to the ``vd_data[70]`` port and by 0.5 ps of hold from ``pl_valid`` into ``u_ingress.packet_count[21]``, where the top's sign-off times +12.8 and +6.3 ps through the partitions' views.
The partitions kept 10.8 ps (bank) and 43.5 ps (result) of setup and 6.4 ps and 10.0 ps of hold, less than the 4 to 15 ps by which flat timing reads worse, and that is open.
The flat IR drop is within every share: the top's grid takes 0.23% to ``u_result``'s pins against 1.2%, and no partition's own grid more than 0.46% against 0.8%.

DRC windows
-----------

One further draw (``--seed 11``) ran on each D0 partition with spares, beside CI, and ``runs/drc_windows.py`` counts the windows that the draws of runs 22 and 23 checked:

.. code-block:: text

   | Layout | Draws | Windows per draw | Windows checked at least once | Never checked | Judged markers |
   |---|---|---|---|---|---|
   | pme_bank_d0 | release, 11 | 37 of 182 | 58 of 182 | 124 | none |
   | pme_result_d0 | release, 11 | 37 of 182 | 57 of 182 | 125 | none |
   | pme_top_d0 | release | 232 of 1160 | 232 of 1160 | 928 | M4.W.3 in 1 of 1 |
   | pme_top_e0 | release | 232 of 1160 | 232 of 1160 | 928 | M4.W.3 in 1 of 1 |

Here "release" is the draw of each level's sign-off run in runs 22 and 23. No judged marker outside the top's known M4.W.3 class was found, and most windows of the new layouts have not been checked.

Not run
-------

Run 22 is not a clean release run: its levels were built step by step in the main build, and A0, B0 and C0 were rebuilt for their digests but not signed off again, since their layouts are byte for byte those of run 19.
