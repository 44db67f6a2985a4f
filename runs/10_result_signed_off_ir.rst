10 Result partition signed off, and the top's supply feed points
================================================================

The result partition's whole sign-off was run again with ``--record`` on the layout of run 07 and the testbench of commit 2426c18, and it gave SIGNOFF PASS: 27 checks passed, and frozen, antenna, rebuilt, levels, goals and faults had nothing to judge (``runs/signoff/pme_result.txt``; 11.4 minutes, 3.9 GB).
Setup slack at SS is +35.9 ps, hold slack at the worst corner +13.8 ps, and the workload draws 62.9 mW.
Its mutation run caught four of the five mutants that survived run 07.
The fifth, the reset of bank 2's rule-enable logic stuck off, is believed to change no output: without the reset, the rule table makes one more read during a core reset, and nothing uses its data.
No test shows it and no proof was made.

The top's static IR check had fed each supply only at its 19 pin shapes on M7, where run 08 read 10.6%.
The plan feeds the slice from the chip's M8 straps at a 40 um pitch, and their crossings with the top's 19 M7 straps, 133 a rail, are now the sign-off's feed points (``signoff/pme_top.feed.toml``, written by ``checks/feed_points.py`` from the routed top).

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD drop
     - VSS drop
     - Worst place
   * - M7 pins (run 08)
     - 10.6%, 74.1 mV
     - 9.0%, 62.8 mV
     - ``u_result``
   * - 133 M8 crossings a rail
     - 4.7%, 32.9 mV
     - 4.6%, 32.2 mV
     - ``u_bank0`` (43.3, 139.4) um

That second run (``signoff run --only power,ir``) counted the result partition's power from Liberty alone, because the partition's own run was being repeated at the time, so its figures are an estimate.
The drop is still four times the top's 1.2% share, and now sits over a bank, where the partition's current leaves the top's grid through the M6 straps; the top's M6 and M7 grid over the partitions has to be denser.
