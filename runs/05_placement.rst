05 Placement at commit 1359adf
==============================

Every level was placed from a clean build with ``make all`` at commit 1359adf (2 min 53 s on 8 threads for the three levels, about 650 MB a process).
Setup is met at every level at SS on ideal clocks, apart from 0.4 ps on one ``pb_clk`` path of the top, within the 5% of each period that placement allows before the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Placed cells
     - Cell area (um2)
     - Utilization
     - SLVT
     - Setup WNS (ps)
     - Hold (ps)
   * - bank
     - 65.88 x 252.72
     - 30,394
     - 4,867.8
     - 54.5%
     - 4.4%
     - +52.2 (core_clk)
     - +30.4
   * - result
     - 65.88 x 250.56
     - 18,920
     - 3,097.7
     - 52.3%
     - 5.1%
     - +76.5 (core_clk)
     - +29.7
   * - top
     - 397.37 x 278.64
     - 16,169
     - 2,864.4
     - 12.5% of the core outside the partitions
     - 0%
     - core_clk +139.4, axi_clk +458.6, pb_clk -0.4
     - +33.6

The worst path of each level and clock in functional mode:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Start
     - End
     - Slack (ps)
   * - bank, core_clk
     - ``bc_valid`` (input, 550 ps budget)
     - ``u_window.tag_align[1][1]``
     - +52.2
   * - result, core_clk
     - ``u_regs.request_address[4]``
     - ``u_regs.rb_rdata[1]``
     - +76.5
   * - result, core_clk, from an SRAM
     - ``u_counters.g_bank[0].u_count_high.u_macro``
     - ``u_counters.g_bank[0].write_value[63]``
     - +84.0
   * - top, core_clk
     - ``vd_ready`` (input, 450 ps budget)
     - ``u_result`` (its ``vd_ready`` pin, by the partition's view)
     - +139.4
   * - top, axi_clk
     - ``u_bridge.xfer_ack``
     - ``u_axi.xfer_addr[10]``
     - +458.6
   * - top, pb_clk
     - ``u_pass_west.out_data[326]``
     - ``u_pass_east.out_data[326]``
     - -0.4

Shift mode meets its 10 ns clocks at every level.
Utilization is cell area over the core less the union of the macros and their halos, as the floorplan and scan target check measures it.
The top's SLVT is barred, because the bus repeaters took it to 34.7% of cells.

Scan chains, as stitched by location: bank 1,465, 1,465, 1,465 and 1,466 flops; result partition 1,044, 1,044, 1,044 and 1,045; top 107 and 108 on ``core_clk``, 136 on ``axi_clk`` and 1,060 on ``pb_clk``.
The ``pb_clk`` chain holds both pass-through stages and cannot be split, since the specification gives that clock one chain.

Clock insertion delay of a trial tree, recorded with the partition views (ps):

.. list-table::
   :header-rows: 1

   * - Partition
     - SS
     - TT
     - FF
   * - bank
     - 275.5
     - 210.2
     - 165.4
   * - result
     - 252.2
     - 189.2
     - 173.0

The trial global route of the result partition reports that it will route, with its tightest area at (44.5, 168.7) (46.7, 171.0) um, where the logic column meets the register files, at 128% of what detailed routing fills with ease.
That area is the first to watch when the partition is routed.

Not done in this run: clock trees, routing, hold repair at FF, extraction, sign-off beyond the early checks.
