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
   * - 133 M8 crossings a rail, result partition's power from Liberty alone
     - 4.7%, 32.9 mV
     - 4.6%, 32.2 mV
     - ``u_bank0`` (43.3, 139.4) um
   * - 133 M8 crossings a rail, every partition's own power (whole run)
     - 14.6%, 102 mV
     - 12.1%, 84.6 mV
     - ``u_result`` (199.0, 146.9) um

The first run with the feed points (``signoff run --only power,ir``) counted the result partition's power from Liberty alone, because the partition's own run was being repeated at the time, so its 4.7% understates the drop.
The whole run of the top that followed counted the result partition's 62.9 mW and read 14.6%, more than with the M7 pins as feed, because those pins run the whole length of the M7 straps and held them at the supply, while point feeds leave the M7 resistance in the path.
The top's M6 and M7 grid over the partitions is too sparse for the result partition's current, and has to be made denser or wider there.
