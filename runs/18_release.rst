18 Delay cells for the top's hold repair, and release 1.0
==========================================================

Run 17 left B0's top with 8.43% of its cell area in hold buffers, against the specification's 8%.
A0's top already held 7.32%, and the B0 round added 342 cells for B0's 10 ps of hold uncertainty.
This run takes the top's hold repair to the platform's delay cells and rebuilds A0 and B0 at every level from one clean checkout.

Cause and fix
-------------

The top's hold repair used the plain buffers that the flow allows, 1,004 BUFx4 and 797 BUFx2 in run 17's routed A0 top.
Of the hold chains, 717 end at the D pin of a top register, 529 of them in the west pass-through stage, whose registers take the packet buffer's bus from the slice's west ports with little logic in front of them.
The platform bars every ``*xp*`` cell, which takes out the delay cells HB1xp67 to HB4xp67 with the weak small cells.
A delay cell gives more delay for its area than a buffer (HB1xp67 takes 0.058 um² and BUFx2 0.073 um²), so a chain needs fewer and smaller cells.

The flow now frees the cells that ``HOLD_CELLS`` names for the hold repair alone (``repair_hold`` in ``flow/boundary.tcl``) and bars them again after it.
The top names the four RVT delay cells, and the partitions name none, so their layouts are the same as in run 17.
The B0 round uses the same procedure, so its added hold cells are delay cells too.

A rebuild of run 17's top from its placement, on run 17's partitions, gave the following in the flow's reports.

.. list-table:: Top, run 17 against the rebuild with delay cells
   :header-rows: 1

   * - Figure
     - Run 17
     - With delay cells
   * - Hold cells after the tree
     - 1,281
     - 711 (537 HB3xp67, 95 HB1xp67, 78 HB2xp67)
   * - Hold cells at global route
     - 510
     - 554
   * - A0 hold buffers, share of cell area
     - 7.32% (1,801 cells, 160.6 um²)
     - 4.27% (1,273 cells, 91.7 um²)
   * - A0 setup at SS, hold at FF
     - +67.5 ps, +6.6 ps
     - +66.8 ps, +7.4 ps
   * - B0 round: added, resized
     - 342, 58
     - 274, 1
   * - B0 hold buffers, share of cell area
     - 8.43%
     - 4.98%

A partial sign-off of that top (``--only slack,electrical,clocks``) passed with setup +65.9 ps and hold +7.9 ps.

The command's ``tool:`` rows tried again
----------------------------------------

The sign-off command's notes now ask for every ``tool:`` row to be tried again.
Its ir and drc checks were run alone on run 17's top before this rebuild, and in full in this run.
Both give the same result as in run 17: 3.82% on VDD and 4.30% on VSS at the node of ``u_result``, and 2,836 markers of rule M4.W.3, so both rows stay open.
The same notes ask for a partition's timing views to be written one corner a session and without the SDC's driving cells, which the flow already does (``flow/abstract.tcl``).

The rebuild
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 7d692ad with an empty build folder, at 8 threads.
It synthesized and routed the three levels of A0, signed each off whole in both modes, built B0 by the ECO round on each routed A0 level, signed each off, and ran the own checks on both revisions.
Global routing ended with no overflow at every level, and detailed routing with no marker.
The bank and the result partition came out as in run 17, figure for figure.

.. list-table:: A0, sign-off figures
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold (ps)
     - Power (mW)
     - IR drop
     - Die (um²)
     - Cells, cell area (um²)
     - Hold buffers
     - SLVT
   * - bank
     - PASS
     - +30.1
     - +11.7
     - 18.6
     - 0.47%
     - 16,791
     - 31,862, 5,048.9
     - 1.69%
     - 6.8%
   * - result
     - PASS
     - +34.9
     - +12.7
     - 62.9
     - 0.75%
     - 15,879
     - 20,859, 3,224.6
     - 3.57%
     - 0.9%
   * - top
     - OPEN (ir, drc)
     - +65.9
     - +7.9
     - 154.0 with the partitions
     - 3.82% VDD, 4.30% VSS (``tool:``)
     - 111,285
     - 16,105, 2,145.3
     - 4.27%
     - 0%

.. list-table:: B0, sign-off figures with B0's 10 ps of hold uncertainty and 120 ps of transition
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold (ps)
     - Worst data transition at SS (ps)
     - Added, resized, moved
     - Added or resized, moved
     - Hold buffers
     - SLVT
   * - bank
     - PASS
     - +26.7
     - +10.3
     - 108.3
     - 180, 117, 0
     - 0.93%, 0%
     - 1.88%
     - 6.8%
   * - result
     - PASS
     - +34.8
     - +7.7
     - 107.9
     - 36, 36, 3
     - 0.35%, 0.014%
     - 3.62%
     - 1.0%
   * - top
     - OPEN (ir, drc)
     - +65.9
     - +11.3
     - 82.9
     - 276, 1, 0
     - 1.72%, 0%
     - 4.98%
     - 0%

The top's hold repair after the tree added 711 cells where run 17 added 1,281, and the repair at global route 554 where it added 510.
A0's top holds 1,273 hold cells of 91.7 um², 4.27% of its 2,145.3 um² of cells, against 1,801 of 160.6 um² (7.32%) in run 17.
Its setup is +65.9 ps at SS and its hold +7.9 ps, against +64.9 ps and +6.9 ps.

B0's round on the top added 275 HB1xp67 cells and one BUFx2, and resized one buffer, against 342 added and 58 resized in run 17.
As in run 17, the fixes went to the west pass-through stage, 229 of the 276 cells, and the rest to the ingress broadcast registers (24) and a few AXI and ingress registers.
Setup stayed at +65.2 ps in the round's own timing, and the densest changed bin went from 71.6% to 71.8% of its area in cells.
B0's top holds 1,548 hold cells of 107.7 um², 4.98% of its cell area, within the specification's 8%.
The bank's and the result partition's rounds came out as in run 17 (runs 16 and 17 say where their fixes went).

Sign-off's frozen check found no change to outline, pins, pin order, ports, clock tree or logic at any level, and the goals on the added-or-resized and moved shares passed.
The own checks passed 22 of 22 on A0 and 12 of 12 on B0.
Flat timing gives setup +59.8 ps at SS and hold +7.7 ps at FF on A0, and +59.3 ps and +7.7 ps on B0 with B0's constraints, in both modes.
The scan shift passed through all 24 chains of the routed netlists of both revisions.
The flat IR drop of the whole slice is 1.40% on each rail in both revisions, against 2%, and the top's grid takes 1.16% on VDD and 1.17% on VSS to ``u_result``'s pins, against its 1.2%.
``make nested-pins`` finds all 2,836 M4.W.3 markers of the top's drc on SRAM supply pins in both revisions.

After the run
-------------

Commits after 7d692ad move the own checks' DEF parsing into one reader (``checks/def_places.py``) and name the revision one way (``REV``, a0 or b0) in the own checks, the hand-off views and the ECO's build folder.
On this run's build at commit cef2fd4, ``make layout-checks`` passed 22 of 22 and ``make REV=b0 layout-checks`` 12 of 12 again, with the same figures.
``make views`` then wrote the hand-off views of both revisions in 1 minute 33 seconds, 393 MB for A0 and 392 MB for B0, and ``make path-excerpts`` and ``make readme-picture`` wrote ``runs/signoff/paths.txt`` and the README's picture.
``signoff run --release``, which allows nothing open, then gave SIGNOFF PASS for the bank and the result partition in A0 and in B0 on this run's build (29 and 30 checks passed).
It was not run at the top, whose ir and drc rows are open.

The gap between the partitions' view latencies and sign-off's clock latency, which run 17 put down to extraction without coupling capacitance, was measured again on the bank at SS in the view session.
The session gives 212.4 ps as the views are written, 213.5 ps with sign-off's parasitics read in, 222.5 ps with the SDC's driving cell on the clock port kept, and 223.6 ps with both, which is sign-off's figure.
So the extraction accounts for about 1 ps, and the rest is the ideal edge at the clock pin, since the views are written without the driving cells.
The views' clock-tree arcs are tables of the input transition, so the top times them with the real slew at the pin.
