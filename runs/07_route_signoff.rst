07 Routing and the first whole sign-off of every level
======================================================

Every level was carried through clock tree, global and detailed routing, fill and GDS (commit fab4d9e), and ``signoff run`` was run whole on each, the partitions first.
The excerpts of the three reports are in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - 
     - bank
     - result
     - top
   * - Sign-off verdict
     - 27 of 28 passed; record failed
     - 27 of 28 passed; record failed
     - 24 passed; structure, crossings, drc, electrical, levels and record failed
   * - Setup slack at SS, sign-off (ps)
     - +62.0
     - +35.9
     - +27.6
   * - Hold slack, worst corner, sign-off (ps)
     - +3.4
     - +13.8
     - +4.9
   * - Hold slack at FF, own extraction (ps)
     - +11.2
     - +14.2
     - +0.1
   * - Router DRC markers
     - 0
     - 0
     - 0
   * - Global-route overflow left (tracks)
     - 15
     - 674
     - 12
   * - Hold buffers (share of cell area)
     - 895 (1.4%)
     - 1,061 (2.8%)
     - 854 (3.2%)
   * - SLVT share
     - 7.5%
     - 1.9%
     - 0%
   * - Insertion delay SS / TT / FF (ps)
     - 222.1 / 167.1 / 136.1
     - 222.5 / 169.3 / 139.5
     - core_clk 300, axi_clk 276, pb_clk 273 at SS
   * - Clock skew, clock-pin slew at TT (ps)
     - 40, 58.3
     - 17, 35.3
     - 16.5, 28.5
   * - Static IR drop, power
     - 0.32%, 18.6 mW
     - 0.47%, 62.9 mW
     - 0.77%, 18.9 mW
   * - Sign-off run time, peak memory
     - 18 min, 5.3 GB
     - 11.5 min, 3.9 GB
     - 33 min, 8.5 GB

The record check fails on every level because ``runs/signoff.csv`` has no rows yet; it needs a whole run with ``--record``.

The first bank run failed the bench, coverage, mutants, gate simulation, power and IR, because the bench builds the whole slice and the bank's configuration had no model for the result partition's register files.
It also failed scan-enable slew (326 ps, against 180) and clock-pin slew at TT (67.4 ps, against 60): the tree repair had skipped ``scan_en`` under its case analysis, and an ``ICGx4`` could not drive a prefix word whose flops spread over 60 um.
The clock-tree stage now lifts the case analysis on the scan inputs while it repairs, uses ``ICGx8DC`` and splits a gated net longer than 40 um over two gates.
Abutted SRAMs broke M4 spacing at the upper macro's lowest pin, so stacked macros now stand one macro pitch (2.16 um) apart.
In the result partition, register files sharing one clock leaf had 303 ps of clock slew, and hold repair then added about 4,500 buffers (11.2% of cell area); each macro now gets its own clock buffer, and the share fell to 2.8%.

The top's run found these faults:

- structure: ``axi_bresp`` and ``axi_rresp`` are constant, since every response is OKAY; they are now allowed with that reason.
- crossings: the first flop of each reset synchronizer also gated the ports, and the check wants it to feed only the second. The ports are now gated from the second flop and a third resets the logic (commit 2e097e5).
- electrical: 356 ``pbi_data`` ports met logic with no buffer, because placement repair had turned the port buffers into inverters or folded them into logic; the clock-tree stage now puts a buffer back on every port and keeps it.
- drc: 3,695 markers of rule M4.W.3 (an M4 wire of twice the minimum width running vertically), inside the partition outlines. The partitions' own runs checked other windows of their GDS and passed, so they probably hold the same markers. The cause is not found yet.
- levels: the partitions' own runs were not PASS.

Not checked here: flat timing across the levels, which needs the top's routed netlist from a run on the current RTL.
