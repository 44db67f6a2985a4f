09 Bank partition signed off
============================

The bank partition's whole sign-off was run again with ``--record`` on the layout of run 07 and the testbench of commit 2426c18, and it gave SIGNOFF PASS: 27 checks passed, and frozen, antenna, rebuilt, levels, goals and faults had nothing to judge (``runs/signoff/pme_bank.txt``).
Its figures now stand in ``runs/signoff.csv``, which the record check compares with every later run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS
     - +62.0 ps
   * - Hold slack, worst of SS, TT and FF
     - +3.4 ps
   * - Cells, synthesized
     - 25,834
   * - Cell area
     - 5,023.1 um2
   * - Die and core area
     - 16,791 and 15,424 um2
   * - Wire length
     - 282,000 um
   * - Power on the workload
     - 18.6 mW
   * - Run time, peak memory
     - 16.9 min, 5.3 GB

The bank-level mutation run of this sign-off caught the three mutants that survived run 07, with the prefix read-back of commit dffebdd.
