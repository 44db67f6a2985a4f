02 First placement of every level
=================================

The three levels were placed for the first time on their planned floorplans, the top on the placed partitions' abstracts.
The partitions met their clock or came close, and the top missed ``pb_clk`` by far.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization, floorplan to placed
     - Setup WNS / TNS (ps)
     - Hold (ps)
   * - bank
     - 65.88 x 252.72
     - 49.6% to 55.4%
     - -8.5 / -160.4
     - +30.3
   * - result
     - 65.88 x 250.56
     - 53.5% to 59.5%
     - +74.0 / 0
     - +27.2
   * - top
     - 397.37 x 278.64
     - strips and channels only
     - core_clk +40.9, axi_clk +438.5, pb_clk -540.7 / -85,335
     - +28.1

Every failing path of the bank started at ``bc_hold``, whose input budget was 600 ps.
The budget was derived again: the top keeps 550 ps for one register and up to 200 um of broadcast wire, and the bank gets the other 420 ps, so ``bc_*`` and ``rb_*`` now arrive at 550 ps at both partitions (constraints of commit c12beac).

At the top one ``pb_clk`` reset register cleared the 1,056 flops of both pass-through stages, 390 um apart, through a buffer tree of about 1.1 ns.
The fix is in run 04.

Not checked in this run: clock trees, routing, hold repair.
