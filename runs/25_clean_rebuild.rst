25 Clean rebuild of release 1.3, and E0's stage made repeatable
================================================================

Run 25 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit c177b70 with an empty build folder, at 8 threads with sign-off 1.6d.
It built and signed off every level of A0 to E0 and ran the own checks of all five revisions in 124 minutes.
It ended with status 1, because ``make REV=d0 layout-checks`` and ``make REV=e0 layout-checks`` fail on ``partition-budgets``, as ``signoff/pending`` states.

.. code-block:: text

   SIGNOFF PASS pme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_result: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pme_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pme_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_result_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pme_top_b0 (not signed off): 28 passed; open: ir, drc; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN pme_top_c0 (not signed off): 28 passed; open: ir, drc; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pme_bank_d0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pme_result_d0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN pme_top_d0 (not signed off): 28 passed; open: ir, drc; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN pme_top_e0 (not signed off): 28 passed; open: ir, drc; not applicable: antenna, rebuilt, faults, record

The recorded figures of every A0 to D0 level equal run 24's, so ``--record`` changed only E0's rows of ``runs/signoff.csv``, and the D0 top's picture came out byte for byte as run 24's.
The own checks gave run 24's counts: 22 of 22 on A0, 12 of 12 on B0, 15 of 15 on C0, 16 of 17 on D0 and 15 of 16 on E0.
The ir and drc items of the tops were tried again and fail as before, so they stay on the ``tool:`` rows.
``make views`` then wrote the hand-off views of all five revisions in 4 min 15 s.

E0's stage and the hash seed
----------------------------

E0's top came out of run 25 with +6.2 ps of setup and +8.1 ps of hold, where run 24 gave +7.0 ps and +8.2 ps.
The stage was run again on the same D0 top, and it mapped the lock onto different spares (the net ``_01089_`` went to ``spare_104_nand2_1`` in place of ``spare_077_nand2_0``), while the stage's own messages of its four passes matched line for line and only the router's lines differed.
The mapper alone, run four times on the same inputs with ``PYTHONHASHSEED`` 0 to 3, wrote two different plans, which followed the seed.
Its placement cost is a floating-point sum over a set of signal names, whose order follows the hash seed, so the annealing's comparisons could go either way on a rounding difference.
Commit 7ab8fb1 sums the cost in name order.
Four mapper runs with seeds 0 to 3 then wrote one plan, and two whole stages with seeds 11 and 22 wrote the same final DEF.

Run 26 built E0's top again with commit 7ab8fb1 on run 25's D0 top, signed it off with ``--record``, and ran its own checks (15 of 16, ``partition-budgets`` failing), its crossing skew and its hand-off views, in 14 min 43 s for the layout and sign-off.
It gave every figure of run 24's E0 again, so ``runs/signoff.csv`` holds run 24's E0 rows once more, and run 24's E0 had taken the plan that the name order now gives.

.. code-block:: text

   SIGNOFF OPEN pme_top_e0 (not signed off): 28 passed; open: ir, drc; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - E0 top
     - Run 24
     - Run 25
     - Run 26
   * - Setup at SS, sign-off
     - +7.0 ps
     - +6.2 ps
     - +7.0 ps
   * - Hold, sign-off
     - +8.2 ps
     - +8.1 ps
     - +8.2 ps
   * - Flat setup at SS
     - +3.5 ps
     - +2.7 ps
     - +3.5 ps
   * - Spare cells used, nets changed
     - 54, 100
     - 54, 100
     - 54, 100
   * - ``axi_clk`` early skew tolerated
     - 3.5 ps
     - 2.7 ps
     - 3.5 ps

DRC windows
-----------

The sign-off's drc runs the kit's deck on 232 of a top's 1,160 windows of 10 um, drawn anew with each ``--seed``.
Two more draws ran on the A0 and D0 tops of run 25 (``signoff run ... --only drc --seed 41`` and ``42``), and ``runs/drc_windows.py`` counted the windows:

.. code-block:: text

   | Layout | Draws | Windows per draw | Windows checked at least once | Never checked | Judged markers |
   |---|---|---|---|---|---|
   | A0-top | signoff, 41, 42 | 232 of 1160 | 471 of 1160 | 689 | M4.W.3 in 3 of 3 |
   | D0-top | signoff, 41, 42 | 232 of 1160 | 466 of 1160 | 694 | M4.W.3 in 3 of 3 |

The draws found 3,228 and 3,754 M4.W.3 markers on A0 and 3,012 and 3,664 on D0, every one on a nested SRAM supply pin (``checks/nested_pins.py`` on each draw's markers), and no judged marker of another rule.

One more draw (``--seed 41``) ran on each of the B0 and C0 tops of run 25 and the E0 top of run 26:

.. code-block:: text

   | Layout | Draws | Windows per draw | Windows checked at least once | Never checked | Judged markers |
   |---|---|---|---|---|---|
   | B0-top | signoff, 41 | 232 of 1160 | 366 of 1160 | 794 | M4.W.3 in 2 of 2 |
   | C0-top | signoff, 41 | 232 of 1160 | 366 of 1160 | 794 | M4.W.3 in 2 of 2 |
   | E0-top | signoff, 41 | 232 of 1160 | 365 of 1160 | 795 | M4.W.3 in 2 of 2 |

They found 3,128, 3,228 and 3,012 M4.W.3 markers, every one on a nested SRAM supply pin, and no judged marker of another rule.

Not run
-------

A draw with ``--seed 41`` on each D0 partition passed drc, bringing the windows checked at least once to 60 of the bank's 182 and 59 of the result partition's:

.. code-block:: text

   | Layout | Draws | Windows per draw | Windows checked at least once | Never checked | Judged markers |
   |---|---|---|---|---|---|
   | D0-bank | signoff, 41 | 37 of 182 | 60 of 182 | 122 | none |
   | D0-result | signoff, 41 | 37 of 182 | 59 of 182 | 123 | none |

No further drc draw ran on the A0 and B0 partitions, and most windows of every level have still never been checked.
The D0 partitions' output budgets were not derived again.
