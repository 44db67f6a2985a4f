23 Revision E0 on spare cells
=============================

Run 23 made E0's table write lock as a metal-only change on run 22's routed D0 top, with ``make e0-layout`` in the main build with the scripts and settings of commit 071c452, and signed it off.
The change maps E0's logic onto the top's spare cells, moves each used spare input from its tie net to the new net, routes only the changed nets, and adds, removes, resizes and moves no cell.
It meets every target but setup: the crossing from ``u_axi.xfer_addr[14]`` into ``u_bridge`` misses at SS, so E0 is not signed off.

The logic
---------

E0's top was synthesized with D0's settings (``make e0-synth``), and the stage compared its next-state functions with the routed D0 top's at all 2,719 registers, partition inputs and output ports, with ``scan_en`` held at 0.
Three registers differ: ``u_axi.table_lock`` is new, and ``u_axi.xfer_addr[0]`` and ``u_axi.axi_rdata[0]`` take new terms.
The stage keeps the D0 logic of the last two and ORs in the new term, cuts E0's logic at nets that the D0 top already has, maps it onto the spare kinds, and proves the rewired top equal to E0's netlist before it writes it.
The lock is the spare flop ``spare_094_flop_0`` on ``axi_clk``, whose group the spare rule of run 22 added for the slave's clock, so the chain on ``axi_clk`` keeps its order and the lock is scanned in place.

The change
----------

From ``build/pme_top_e0/reports/eco/e0.rpt``, which ``eco/e0_report.py`` writes:

.. code-block:: text

   E0 change on the routed D0 top
   Base: 715267 cells in the D0 top, 715267 in E0's; 0 changed or removed, 0 added
   Spares used: 54 (4 and2, 6 ao22, 5 aoi21, 5 buf, 1 flop, 5 inv, 10 nand2, 9 nor2, 4 oai21, 5 or2)
   | Spare | Master | Kind | Serves as | x (um) | y (um) |
   |---|---|---|---|---|---|
   | spare_067_ao22_0 | AO22x1_ASAP7_75t_L | ao22 | and2 | 157.194 | 240.570 |
   | spare_068_and2_0 | AND2x2_ASAP7_75t_R | and2 | and2 | 157.032 | 267.570 |
   | spare_068_ao22_0 | AO22x1_ASAP7_75t_L | ao22 | and2 | 157.248 | 266.760 |
   | spare_068_aoi21_0 | AOI21x1_ASAP7_75t_R | aoi21 | nor2 | 156.924 | 267.030 |
   | spare_068_buf_0 | BUFx4_ASAP7_75t_R | buf | buf | 156.870 | 266.760 |
   | spare_068_nand2_0 | NAND2x1_ASAP7_75t_R | nand2 | nand2 | 157.356 | 267.570 |
   | spare_068_nand2_1 | NAND2x1_ASAP7_75t_R | nand2 | nand2 | 156.870 | 266.490 |
   | spare_068_nor2_0 | NOR2x1_ASAP7_75t_R | nor2 | nor2 | 157.572 | 266.490 |
   | spare_068_or2_0 | OR2x2_ASAP7_75t_R | or2 | or2 | 157.248 | 266.490 |
   | spare_074_and2_0 | AND2x2_ASAP7_75t_R | and2 | and2 | 186.678 | 274.860 |
   | spare_074_ao22_0 | AO22x1_ASAP7_75t_L | ao22 | or2 | 184.194 | 274.590 |
   | spare_074_aoi21_0 | AOI21x1_ASAP7_75t_R | aoi21 | aoi21 | 186.084 | 275.130 |
   | spare_074_buf_0 | BUFx4_ASAP7_75t_R | buf | buf | 185.706 | 275.130 |
   | spare_074_nand2_0 | NAND2x1_ASAP7_75t_R | nand2 | nand2 | 185.382 | 274.590 |
   | spare_074_nand2_1 | NAND2x1_ASAP7_75t_R | nand2 | nand2 | 184.572 | 275.130 |
   | spare_074_nor2_0 | NOR2x1_ASAP7_75t_R | nor2 | nor2 | 186.570 | 274.050 |
   | spare_074_nor2_1 | NOR2x1_ASAP7_75t_R | nor2 | nor2 | 185.706 | 274.590 |
   | spare_074_oai21_0 | OAI21x1_ASAP7_75t_R | oai21 | nand2 | 185.274 | 275.130 |
   | spare_074_or2_0 | OR2x2_ASAP7_75t_R | or2 | or2 | 186.624 | 275.400 |
   | spare_076_and2_0 | AND2x2_ASAP7_75t_R | and2 | and2 | 206.280 | 273.780 |
   | spare_076_ao22_0 | AO22x1_ASAP7_75t_L | ao22 | ao22 | 205.038 | 274.590 |
   | spare_076_aoi21_0 | AOI21x1_ASAP7_75t_R | aoi21 | nor2 | 204.984 | 275.130 |
   | spare_076_buf_0 | BUFx4_ASAP7_75t_R | buf | buf | 205.038 | 274.860 |
   | spare_076_inv_0 | INVx2_ASAP7_75t_R | inv | inv | 206.280 | 274.860 |
   | spare_076_inv_1 | INVx2_ASAP7_75t_R | inv | inv | 206.496 | 274.860 |
   | spare_076_nand2_0 | NAND2x1_ASAP7_75t_R | nand2 | nand2 | 205.632 | 275.130 |
   | spare_076_nand2_1 | NAND2x1_ASAP7_75t_R | nand2 | nand2 | 205.956 | 274.860 |
   | spare_076_nor2_0 | NOR2x1_ASAP7_75t_R | nor2 | nor2 | 205.632 | 274.860 |
   | spare_076_nor2_1 | NOR2x1_ASAP7_75t_R | nor2 | nor2 | 206.388 | 274.590 |
   | spare_076_oai21_0 | OAI21x1_ASAP7_75t_R | oai21 | nand2 | 204.606 | 274.860 |
   | spare_076_or2_0 | OR2x2_ASAP7_75t_R | or2 | or2 | 206.334 | 275.130 |
   | spare_086_ao22_0 | AO22x1_ASAP7_75t_L | ao22 | or2 | 234.198 | 267.030 |
   | spare_086_aoi21_0 | AOI21x1_ASAP7_75t_R | aoi21 | nor2 | 233.010 | 267.570 |
   | spare_086_buf_0 | BUFx4_ASAP7_75t_R | buf | buf | 233.604 | 266.760 |
   | spare_086_inv_0 | INVx2_ASAP7_75t_R | inv | inv | 233.388 | 267.300 |
   | spare_086_nand2_0 | NAND2x1_ASAP7_75t_R | nand2 | nand2 | 233.712 | 267.570 |
   | spare_086_nand2_1 | NAND2x1_ASAP7_75t_R | nand2 | nand2 | 233.280 | 266.760 |
   | spare_086_nor2_0 | NOR2x1_ASAP7_75t_R | nor2 | nor2 | 233.928 | 267.300 |
   | spare_086_nor2_1 | NOR2x1_ASAP7_75t_R | nor2 | nor2 | 233.064 | 267.300 |
   | spare_086_oai21_0 | OAI21x1_ASAP7_75t_R | oai21 | nand2 | 233.118 | 267.030 |
   | spare_086_or2_0 | OR2x2_ASAP7_75t_R | or2 | or2 | 233.550 | 267.030 |
   | spare_094_and2_0 | AND2x2_ASAP7_75t_R | and2 | and2 | 195.102 | 278.910 |
   | spare_094_ao22_0 | AO22x1_ASAP7_75t_L | ao22 | or2 | 196.020 | 279.720 |
   | spare_094_aoi21_0 | AOI21x1_ASAP7_75t_R | aoi21 | nor2 | 197.316 | 279.450 |
   | spare_094_buf_0 | BUFx4_ASAP7_75t_R | buf | buf | 195.480 | 279.990 |
   | spare_094_flop_0 | SDFHx1_ASAP7_75t_R | flop | u_axi.table_lock | 195.534 | 278.640 |
   | spare_094_inv_0 | INVx2_ASAP7_75t_R | inv | inv | 195.966 | 278.910 |
   | spare_094_inv_1 | INVx2_ASAP7_75t_R | inv | inv | 195.750 | 278.910 |
   | spare_094_nand2_0 | NAND2x1_ASAP7_75t_R | nand2 | nand2 | 195.426 | 278.910 |
   | spare_094_nand2_1 | NAND2x1_ASAP7_75t_R | nand2 | nand2 | 196.128 | 279.990 |
   | spare_094_nor2_0 | NOR2x1_ASAP7_75t_R | nor2 | nor2 | 195.210 | 278.640 |
   | spare_094_nor2_1 | NOR2x1_ASAP7_75t_R | nor2 | nor2 | 196.182 | 279.450 |
   | spare_094_oai21_0 | OAI21x1_ASAP7_75t_R | oai21 | oai21 | 195.588 | 279.720 |
   | spare_094_or2_0 | OR2x2_ASAP7_75t_R | or2 | or2 | 196.830 | 279.720 |
   Spares left in the top: 1181 (91 and2, 89 ao22, 90 aoi21, 90 buf, 94 flop, 185 inv, 180 nand2, 181 nor2, 91 oai21, 90 or2)
   Nets changed: 100 (53 new, 47 rerouted), 1950.7 um of wire, the longest e0_net40 at 77.6 um
   Other nets whose wires differ from D0: 0
   Layers that hold changed wires: metal M2 M3 M4 M5 M6 M7; via V1 V2 V3 V4 V5 V6

The base is unchanged: every cell of the D0 top, fill included, keeps its master and place (sign-off's frozen check, below).
The 53 gates lie within 54.3 um of the changed registers, inside the stage's reach of 60 um, the farthest 47.1 um from the middle of its pins.
The spares within 20 um of the change are too few, so the change could not be built from them alone, and ``make e0-fit-selftest`` shows the stage stop once on that reach:

.. code-block:: text

   e0: FAIL, the logic does not fit the spares within reach: 44 gates (9 and2, 1 ao22, 1 aoi21, 1 inv, 8 nand2, 13 nor2,
   1 oai21, 10 or2) against the free spares within 20.0 um of the change (3 and2, 3 ao22, 3 aoi21, 3 buf, 3 flop, 6 inv,
   6 nand2, 6 nor2, 3 oai21, 3 or2)

Timing
------

Every changed net stays at or under 115.1 ps of transition at SS on the flow's extracted wires, and hold at FF holds with 10 ps of uncertainty.
Setup at SS misses on the crossing from the slave into the bridge:

.. code-block:: text

   setup at SS through the changed nets, worst -47.7 ps
        -47.7 ps  u_bridge.xfer_rdata[4]$_DFFE_PP_/D from u_axi.xfer_addr[14]$_DFFE_PP_/QN
        -44.9 ps  u_bridge.xfer_rdata[24]$_DFFE_PP_/D from u_axi.xfer_addr[14]$_DFFE_PP_/QN
        -42.1 ps  u_bridge.xfer_rdata[17]$_DFFE_PP_/D from u_axi.xfer_addr[14]$_DFFE_PP_/QN

The lock's read decode takes ``xfer_addr[14]`` with wire to the far spares, and that load slows the register's own path into the bridge, which had little margin on this top.
The stage reads a D0 net through a spare buffer when its D0 setup slack is below ``E0_TAP_SLACK``. At 60 ps the change missed by 45.5 ps and at 100 ps by 47.7 ps, and at 150 ps a changed net stayed over 120 ps after six passes.
On an earlier D0 top of this rebuild, whose spare groups lay otherwise, the same stage kept that crossing at +36.1 ps.
The stage now fails where the changed top misses setup at SS (``make e0-layout`` ends with "e0: FAIL, setup at SS -47.7 ps in the whole top").
A fix must read such a register through a spare buffer placed by the register rather than by its setup slack alone, or take spares nearer the slave, and that is open.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL pme_top_e0 (not signed off): 27 passed; failed: slack; open: ir, drc; not applicable: antenna, rebuilt, faults, record
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.026847 ns (at least 0), u_axi.xfer_addr[14]$_DFFE_PP_/QN to u_bridge.xfer_rdata[4]$_DFFE_PP_/D; 5 of 3497 endpoints miss, by 0.1092 ns in all
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed

The frozen check finds no change in base layers, clock tree, ports, pins, pin order or outline against the routed D0 top, and the equivalence check proves the changed top equal to E0's resynthesized netlist.
Hold is +6.0 ps, the worst data transition 112.8 ps at a spare buffer, and the top draws 129.2 mW.
The ir and drc items are open on the ``tool:`` rows, with 3,416 M4.W.3 markers, and the bench, coverage (99.71% lines, 99.66% branches) and mutation checks pass on E0's RTL.
The whole report is in ``runs/signoff/pme_top_e0.txt``.

Own checks
----------

``make REV=e0 layout-checks`` passed 15 of 16 steps on this layout:

.. code-block:: text

   layout_checks_e0: scan-order passed in 6 s
   layout_checks_e0: spare-inventory passed in 18 s
   layout_checks_e0: partition-budgets passed in 3 s
   layout_checks_e0: flat-timing FAILED in 47 s
   15 passed, 1 failed

   scan_order: PASS, 24 chains in the reference's order, 0 flops added at chain ends
   flat_timing: func SS setup -26.9 ps, hold 6.5 ps
   flat_timing: func FF setup 203.8 ps, hold -0.6 ps

Every E0 chain has D0's order, with the lock scanned in place of its spare flop.
Flat timing fails on the same crossing as the sign-off, and on D0's hold miss of 0.6 ps into ``u_ingress.packet_count[21]``.

Not run
-------

E0's hand-off views were not written, since E0 is not signed off.
