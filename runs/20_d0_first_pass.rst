20 Revision D0, the first pass
==============================

D0 is the 1.1 GHz grade of the slice, built anew at every level from C0's RTL with ``core_clk`` at 909 ps, ``axi_clk`` generated from it at 1,818 ps, 10 ps of hold uncertainty and 120 ps of data transition from the first placement.
This run took every D0 level from synthesis to sign-off once, in the main build, between commits b1d23f0 and fe64251, with 8 threads.
Its layouts are not the release's, which run 21 rebuilds from a clean checkout, but every step below decided a setting that run 21 uses unchanged.

Synthesis and placement
-----------------------

Each level was synthesized at 909 ps with the three threshold voltages allowed, as in A0, and placed with D0's constraints. The cell counts are sign-off's, of the same netlists in run 21.
The first placement met setup at SS at every level, with scan flops, clock gates, OCV and the uncertainty in, so D0 needed no change of threshold voltage beyond what synthesis and repair chose, and no RTL change for timing.
D0's RTL differs from C0's only in the register files' clock gates below.

.. list-table:: Synthesis and first placement (placement timing on ideal clocks)
   :header-rows: 1

   * - Level
     - Cells, A0 (run 19)
     - Cells, D0 (run 21)
     - Die (um)
     - Setup at SS, placed
     - Hold at SS, placed
     - SLVT, placed
   * - bank
     - 25,962
     - 26,523
     - 65.88 x 257.04 (A0 65.88 x 254.88)
     - +7.2 ps
     - +25.5 ps
     - 5.7%
   * - result
     - 15,175
     - 16,225
     - 62.21 x 257.04 (A0 61.78 x 257.04)
     - +65.1 ps
     - +19.0 ps
     - 6.0%
   * - top
     - 4,000
     - 4,003
     - 393.288 x 282.960, from the C0 top
     - +49.5 ps
     - +24.2 ps
     - 0% (barred, as in A0)

The bank's worst placed path runs into ``u_window.tag_align``, the broadcast window, and the result partition's into the counters' write stage.
Each partition starts at 50% or 54% from its own cell area, so the bank grew one macro pitch north and the result partition 0.43 um east.
Both still fit between the top's strips, and the top keeps C0's die with 11.808 um channels in place of 12 um.
The top's floorplan (``flow/pme_top.d0.floorplan.tcl``) takes the die and every signal pin shape from the routed C0 top, so the D0 top passed sign-off's frozen check of outline, ports, pins and pin order against C0 at the first attempt.

Power: the register files' clocks
---------------------------------

The result partition's eight register files drew about 44 mW of A0's 62.9 mW at 1.0 GHz (run 19), almost all of it in their clock pins' internal power, which Liberty charges on every edge.
``d0/rtl.patch`` gates each register file's read and write clocks by their access enables, ``read_low``/``read_high`` and ``write_low``/``write_high`` of the counters, which are registers, so the gate's enable has the whole cycle.
The gates' scan enables are tied low, because the register files hold no scan state.
``flow/clock_tree.d0.tcl`` leaves a clock pin behind a gate on its gate, where A0's stage hangs every SRAM clock pin on a leaf of the register tree, and gives such a gate an ``ICGx5`` (``CTS_MACRO_GATE_CELL``).

.. list-table:: Result partition power in sign-off, on the testbench's workload
   :header-rows: 1

   * - Layout
     - Clock
     - Total
     - Macros
     - Register files, each
     - Own static IR drop
   * - A0 (run 19)
     - 1.0 GHz
     - 62.9 mW
     - 55.4 mW
     - about 5.5 mW
     - 0.75%
   * - D0
     - 1.1 GHz
     - 21.8 mW
     - 13.8 mW
     - 0.14 to 0.20 mW
     - 0.36%

The gated register files draw less than the 0.99 mW that the specification assumes for each at 1.1 GHz.
``signoff/pme_result_d0.toml`` therefore adds 0.86 mW to each (``[power] macro_mw``), which takes the partition's power to 28.7 mW.
The sign-off's ir figure stayed at 0.36% with the addition, so the own check ``make REV=d0 flat-ir`` charges each register file its assumed 0.99 mW where it stands in the grid.
No D0 layout was routed without the gates, so the A0 row is the comparison.
The drops were derived again before the route only as this estimate, since the first pass reached routing within minutes, and ``make REV=d0 flat-ir`` judges them on the routed layouts.

Routing the result partition
----------------------------

D0's repair to 120 ps of transition spends more cells than A0's repair to 180 ps.
Global placement's timing-driven repair added 13.4% to the result partition's cell area (A0 9.5%) and 15.8% to the bank's (A0 7.5%), and the result partition ended placement with 25,014 instances against A0's 21,669 in a column 0.43 um wider.
Its first global routes overflowed at the column's necks, and each change below was judged at global route.

.. list-table:: The result partition's global routes
   :header-rows: 1

   * - Change
     - Overflow after the first route
     - After the repair
     - Where
   * - A0's settings
     - 1 track
     - not reached
     - (33.1, 69.5) um, the column beside the lower rule tables' read pins
   * - Capped read band from 20 um below the upper tables (``READ_BAND_BELOW``), was 10
     - 4 tracks in 3 gcells
     - not reached
     - (38.8, 216.6) and (22.2, 216.6) um, between the two rows of register files
   * - The same with the read band from 10 um, and 10% of the tracks kept back
     - 164 tracks in 158 gcells
     - not reached
     - the lower column, so the band stays at 20 um
   * - Gates' scan enables tied low, 15% kept back
     - 1 track
     - not reached
     - (22.2, 183.0) um, the corner of a register file's pin edge
   * - Placement density 0.68, was 0.72
     - 13 tracks in 11 gcells
     - not reached
     - around (21.7, 169.9) um, so the density stays
   * - 10% kept back
     - none
     - 1 track
     - the column
   * - 12% kept back
     - none
     - 1 track
     - the column
   * - 8% kept back (``ROUTE_ADJUSTMENT = 0.08``)
     - none
     - none
     - detailed routing ended with no marker

With 8% kept back the partition routed with no marker, but the register files' gates (``ICGx4`` from the RTL) drove their clock pins at 101.2 to 107.8 ps of transition against the clock limit of 100 ps.
Swapped to the strongest gate, ``ICGx8DC``, the route after the repair overflowed by one track.
``ICGx5`` met the limit and routed with no overflow and no marker, and that is D0's setting.

Routed and signed off
---------------------

The flow's own figures after routing, and the sign-off's of the same layouts, are in the table.
The sign-off runs of the bank and the result partition passed every check but ``record``, which fails on a level that has no recorded row yet.
The top's ``levels`` check failed because the partitions' reports did, and its ir items are the known fault of the command (1.32% on ``VDD`` and 1.50% on ``VSS`` at the one node of ``u_result``, against 3.82% and 4.30% in A0).
``make REV=d0 flat-ir`` on these layouts, with each register file at 0.99 mW, gave 0.57% on ``VDD`` and 0.59% on ``VSS`` for the whole slice, 0.23% for the top's grid to ``u_result``'s pins and at most 0.43% for a partition's own grid.
The top's grid took 1.16% in A0 because the register files' 44 mW stood in one corner of ``u_result``, so no strap needed strengthening.

.. list-table:: Routed D0 levels (setup at SS, hold at FF)
   :header-rows: 1

   * - Level
     - Flow setup
     - Flow hold
     - Sign-off setup
     - Sign-off hold
     - SLVT
     - Hold buffers
     - Sign-off
   * - bank
     - +28.1 ps
     - +8.2 ps
     - +21.8 ps
     - +7.6 ps
     - 8.1%
     - 1.6%
     - 27 passed, record failed
   * - result
     - +59.6 ps
     - +6.8 ps
     - +60.7 ps
     - +7.6 ps
     - 6.9%
     - 3.5%
     - 27 passed, record failed
   * - top
     - +12.8 ps
     - +8.9 ps
     - +11.9 ps
     - +9.2 ps
     - 0%
     - 5.0%
     - 27 passed, drc, levels and record failed, ir open

The bank's sign-off mutation run left one survivor, mutant 98 (``|mask_write`` stuck at 1 in ``u_regs.cancel_prefix``).
The bank's RTL in D0 is A0's byte for byte, and ``make mutant-proofs`` proves that very change (``tests/proofs/cancel_prefix.sv``) equal to the original at the bank's outputs.

The top's drc: a new marker class
----------------------------------

The top's drc found, besides the known M4.W.3 class, 16 markers of M4.S.2 (M4 spacing, 40 nm), all in ``u_result`` at the west pin edge of the register file ``u_counters.g_bank[2].u_count_low``.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1198 s
           fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (217.22, 207.47) in pme_top, ...

Each marker lies between the end of a wire on one of the register file's data pins (x 51.712 um in the partition) and an M4 via landing of an M5 supply strap at x 51.736 um.
The partition's strap pairs start 1.0 um into the core at a 5.4 um pitch, as in A0, and D0's outline, 0.43 um wider, put one pair over that register file's pin edge, where A0's put it 0.5 um inside the macro.
The partition's own drc had checked the same window, with the register file's LEF pins drawn, and found no such marker, but the geometry was avoidable, so the straps were moved rather than the class listed.
``flow/pme_result.d0.power.tcl`` starts them 1.6 um into the core (``STRAP_OFFSET``), which puts every macro pin edge 0.56 um or more from a strap, and the partition then routed with no overflow and no marker, setup +74.5 ps and hold +7.5 ps in the flow's reports.
The rebuilt top routed with setup +5.8 ps at SS on the AXI4-Lite to core crossing into ``u_bridge.rb_wdata`` and hold +5.9 ps at FF, in the flow's reports.

Not done in this run: the hand-off views, the own checks and the drc seeds on D0's layouts, which follow run 21.
