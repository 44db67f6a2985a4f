21 Revision D0, and release 1.2
===============================

Run 21 is the release run of release 1.2: ``make signoff D0_SIGNOFF_FLAGS=--record`` with 8 threads on a clean clone of the repository and an empty build folder, with the locked files beside the clone, in 151 minutes, ending with exit status 2, the status of the D0 own checks, in which ``make partition-budgets`` failed (below).
The clone started at commit 4d37323. Before the run reached D0 it moved to commit 7b27ce5, whose changes are the D0 budget check (``make partition-budgets``) and its step in D0's own checks, the picture target and the tools' README, so no layout input of any revision changed during the run.
The run routed and signed off every level of A0, built B0 by the ECO round and C0 by its change and signed them off, then built every level of D0 from its sources and signed it off, and ran the project's own checks on all four revisions.

A0, B0 and C0
-------------

Every A0, B0 and C0 level gave the verdict of run 19, and sign-off's record check held each to run 19's figures, so the figures of release 1.1 stand.
The lock check passed at every level, since the locked files stood beside the clone, where run 19 had none.

.. code-block:: text

   SIGNOFF PASS pme_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_result: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pme_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pme_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_result_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN pme_top_b0 (not signed off): 29 passed; open: ir, drc; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN pme_top_c0 (not signed off): 29 passed; open: ir, drc; not applicable: antenna, rebuilt, faults

D0 at sign-off
--------------

.. code-block:: text

   SIGNOFF PASS pme_bank_d0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pme_result_d0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN pme_top_d0 (not signed off): 28 passed; open: ir, drc; not applicable: antenna, rebuilt, faults, record

.. list-table:: D0 in run 21 (sign-off, ``func``; hold is the worst of SS, TT and FF)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold
     - Worst data transition
     - Static IR, own
     - Power
     - Die (um)
     - Cells, synthesized
   * - bank
     - +21.8 ps
     - +7.6 ps
     - 93.6 ps
     - 0.45%
     - 21.1 mW
     - 65.880 x 257.040
     - 26,523
   * - result
     - +76.2 ps
     - +4.5 ps
     - 111.2 ps
     - 0.39%
     - 28.7 mW
     - 62.208 x 257.040
     - 16,225
   * - top
     - +18.3 ps
     - +6.1 ps
     - 83.6 ps
     - 1.75% on VDD and 1.93% on VSS, at the one node of ``u_result`` (open, ``tool:``)
     - 130.6 mW
     - 393.288 x 282.960
     - 4,003

The D0 layouts of run 21 are those of run 20 after its two fixes, the result partition's strap offset and the rebuilt top; the bank is run 20's, byte for byte.
The bench passed its twelve runs on D0's RTL and on both netlists of every level, with ``FIGURE throughput_mwps`` at 1000.0 (words per 1,000 cycles, so 1,100 Mwords/s at 1.1 GHz) and a latency of 17 cycles.
Line and branch coverage on D0's RTL was 99.70% lines and 99.66% branches on the slice, 99.15% and 99.16% in the result partition, 100% in the bank.

Mutants
~~~~~~~

The mutation checks passed their bars at every D0 level: bank 100% of all and 95% of control mutants, result 96.7% and 100%, top 100% and 95%.
Each level left one survivor, and each is a mutant that ``make mutant-proofs`` already proves to change no output, in RTL that D0 keeps byte for byte from A0:

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Proof
   * - bank
     - 98, ``|mask_write`` stuck at 1 in ``u_regs.cancel_prefix`` (``pme_bank_regs.v``)
     - ``tests/proofs/cancel_prefix.sv``
   * - result
     - 29, ``rst_n`` stuck at 1 in ``u_lookup.g_bank[2].rule_enable`` (``pme_rule_lookup.v``)
     - ``tests/proofs/rule_enable.sv``, whose register files' wrapper is a black box at its unchanged ports
   * - top
     - 91, ``enc_lane == lane[0]`` stuck at 1 in ``u_bank1.u_window.tag_align`` (``pme_bank_window.v``)
     - ``tests/proofs/tag_align.sv``

Worst paths
~~~~~~~~~~~

The D0 top's worst setup path at SS and hold path at FF in run 21:

.. code-block:: text

   Startpoint: vd_ready (input port clocked by core_clk)
   Endpoint: u_result (rising edge-triggered flip-flop clocked by core_clk)
                                 0.3934 ^ u_ingress.lane_now$_DFF_P_/CLK (reference register)
                       0.4500    0.8434 v input external delay
                       0.0026    0.8460 v vd_ready (in)
                       0.0226    0.8687 v input12784/Y (BUFx6f_ASAP7_75t_L)
                       0.0231    0.8918 v _04381_/Y (AND2x4_ASAP7_75t_L)
                       0.0002    0.8919 v u_result/vd_ready (pme_result)
                       0.9090    0.9090   clock core_clk (rise edge)
                                 1.0378 ^ u_result/core_clk (pme_result)
                      -0.0273    1.0105   clock uncertainty
                      -0.1002    0.9103   library setup time
                                 0.0183   slack (MET)

   Startpoint: axi_wdata[9] (input port clocked by axi_clk)
   Endpoint: u_axi.xfer_wdata[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by axi_clk)
                                 0.1922 ^ u_axi.axi_rdata[21]$_DFFE_PP_/CLK (reference register)
                       0.0000    0.1922 v input external delay
                       0.0124    0.2051 v input12180/Y (BUFx2_ASAP7_75t_R)
                       0.0119    0.2171 v _06043_/Y (AO32x1_ASAP7_75t_R)
                       0.0208    0.2379 v hold18170/Y (HB2xp67_ASAP7_75t_R)
                                 0.2171 ^ u_axi.xfer_wdata[9]$_DFFE_PP_/CLK
                       0.0100    0.2271   clock uncertainty
                       0.0047    0.2318   library hold time
                                 0.0061   slack (MET)

The layout
~~~~~~~~~~

.. image:: ../doc/images/pme_top_routed.png

The routed D0 top of run 21, from ``make readme-picture``: the row of four banks and the result partition keeps A0's strips, and its channels are 11.808 um wide.

Own checks
----------

.. code-block:: text

   make layout-checks: 22 passed, 0 failed
   make REV=b0 layout-checks: 12 passed, 0 failed
   make REV=c0 layout-checks: 15 passed, 0 failed
   make REV=d0 layout-checks: 13 passed, 1 failed
   
   layout_checks_d0: four-state passed in 0 s
   layout_checks_d0: scan-shift passed in 8 s
   layout_checks_d0: targets-pme_bank passed in 2 s
   layout_checks_d0: cells-pme_bank passed in 1 s
   layout_checks_d0: targets-pme_result passed in 2 s
   layout_checks_d0: cells-pme_result passed in 0 s
   layout_checks_d0: targets-pme_top passed in 6 s
   layout_checks_d0: cells-pme_top passed in 3 s
   layout_checks_d0: clock-targets passed in 0 s
   layout_checks_d0: partition-budgets FAILED in 2 s
   layout_checks_d0: flat-timing passed in 27 s
   layout_checks_d0: nested-pins passed in 3 s
   layout_checks_d0: macro-power passed in 0 s
   layout_checks_d0: flat-ir passed in 47 s

On D0, ``make partition-budgets`` fails on ``u_result``'s ``vd_ready``, which the top delivers 514.5 ps after its mean clock arrival against the partition's 450 ps outside.
The slice's own 450 ps outside that pin is followed by the top's input buffer and reset gate, so the derived budget is about 530 ps.
Three attempts to give the partition that budget failed to route. With 530 ps the synthesized netlist changed and the first route overflowed by 2 tracks at the register files' junction and beside the lower rule tables. With 5% of the tracks kept back it routed globally, but detailed routing ended with 613 markers. At placement densities of 0.76 and 0.80 the first route overflowed by 7 and 5 tracks.
The partition keeps 450 ps. The top's sign-off times the path as built, through the partition's Liberty view, at +18.3 ps, its worst setup path, and flat timing across the levels passes at +25.0 ps.

Hand-off views
--------------

``make views`` at commit 7b27ce5 on run 21's layouts wrote D0's views at every level.
Each D0 partition's SDC was written in OpenSTA against the register that sign-off takes, and ``make handoff-sdc`` reads it back:

.. code-block:: text

   handoff_sdc: pme_bank.func.sdc gives 21.8 ps of setup slack at SS, sign-off 21.8 ps
   handoff_sdc: PASS
   handoff_sdc: pme_result.func.sdc gives 76.2 ps of setup slack at SS, sign-off 76.2 ps
   handoff_sdc: PASS

DRC windows
-----------

Sign-off's drc runs the kit's deck on a sample of 10 um windows, 37 of a partition's 182 and 232 of the top's 1,160, drawn anew with each ``--seed``.
Further draws ran beside runs 20 and 21 on the released layouts, each with its own ``--out``, C0's top and B0's partitions first, paused while the release run needed the cores, and then on D0's partitions.
``runs/drc_windows.py`` counts the windows that the draws checked on each layout. The A0 and B0 layouts are run 19's, which run 21 rebuilt byte for byte in their final DEFs, and the release draw is run 19's own sign-off run.

.. list-table:: Windows checked by the draws (``runs/drc_windows.py``)
   :header-rows: 1

   * - Layout
     - Draws
     - Windows per draw
     - Windows checked at least once
     - Never checked
     - Judged markers
   * - pme_bank
     - release, 11, 12, 13, 14
     - 37 of 182
     - 96 of 182
     - 86
     - none
   * - pme_result
     - release, 11, 12, 13, 14
     - 37 of 182
     - 89 of 182
     - 93
     - none
   * - pme_top
     - release, 11, 12, 13, 14
     - 232 of 1160
     - 576 of 1160
     - 584
     - M4.W.3 in 5 of 5
   * - pme_bank_b0
     - release, 11, 12, 13, 14, 15, 16, 17, 18, 19
     - 37 of 182
     - 108 of 182
     - 74
     - none
   * - pme_result_b0
     - release, 11, 12, 13, 14, 15, 16, 17, 18, 19
     - 37 of 182
     - 105 of 182
     - 77
     - none
   * - pme_top_b0
     - release, 11, 12, 13, 14
     - 232 of 1160
     - 574 of 1160
     - 586
     - M4.W.3 in 5 of 5
   * - pme_top_c0
     - release, 11, 12, 13, 14, 15, 18
     - 232 of 1160
     - 682 of 1160
     - 478
     - M4.W.3 in 7 of 7
   * - pme_bank_d0
     - release, 11, 12, 13
     - 37 of 182
     - 90 of 182
     - 92
     - none
   * - pme_result_d0
     - release, 11, 12, 13
     - 37 of 182
     - 80 of 182
     - 102
     - none
   * - pme_top_d0
     - release
     - 232 of 1160
     - 232 of 1160
     - 928
     - M4.W.3 in 1 of 1

No draw found a judged marker at a partition, and at the tops only the M4.W.3 class, every marker of which lies on a nested SRAM supply pin.
The draws cover the die unevenly, so each new draw adds fewer windows: 44 of the C0 top's windows came up in all six of its seeded draws, most of them along the die's west and east edges, and 328 in one alone. Every layout listed above still has windows that the deck has never checked.
The D0 partitions had three more draws after run 21, all clean, and the D0 top had its release draw alone, which found only M4.W.3.

Not run
-------

The hand-off views of A0, B0 and C0 were not written again, since their layouts are run 19's.
