24 AXI4-Lite slave and core reset mends, and every revision rebuilt
===================================================================

Run 24 mends three faults of the AXI4-Lite slave and the core reset that every revision carried, rebuilds all five revisions on a machine whose build folder started empty, and signs each level off once.
The RTL is that of commit 490175b, the same in every revision but for C0's, D0's and E0's patches.
The levels were built step by step in the main build with the scripts of the commits named below, and each sign-off ran alone, one after the other, with ``--record``.
It is not one ``make signoff`` from a clean checkout.

The faults and the mends
------------------------

A write that a core reset cut off was carried out after the reset with the next write's data, because the slave's ``xfer_wdata`` was both the W channel's holding register and the data that the bridge takes when an access starts.
The held write data now has a register of its own (``write_data``) and moves to ``xfer_wdata`` when the write starts, as the address does, and E0's lock reads the held data.

A held read waited behind every write accepted after it, because ``start_read`` gave way to any held write, and the write holding registers take the next write while the previous one is carried out.
The slave now serves held accesses in the order of acceptance (``write_first``), a write counting as accepted when the later of its address and data is taken, and the write goes first only when a write and a read are accepted in the same cycle.

With the core reset's first stage taken between two ``axi_clk`` edges, the registered AXI4-Lite readies were still high at the first edge at which the core logic was reset.
No registered ready can close sooner without reading the synchronizer's first flop, so the core logic now enters reset one cycle later: both ``core_clk`` synchronizers (``HOLD = 1``) reset the logic from edge t+4, where t is the edge at which the first flop takes the reset, and release it as before, after edge r+2.

The first attempt held the logic one cycle longer at both ends (commit 0cfa433).
The locked testbench then failed, since it takes the first payload word two edges after it sees the release, and the testbench files are locked, so the bench edits of commit 1d75b31 were taken back (490175b):

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 3 of 12 locked files are missing or changed: tb/pme_bench.sv, tb/pme_tb.sv, tb/pme_tb_if.sv

The synchronizer now holds the logic one cycle longer on entry only, and keeps the ports closed from the second flop's fall until the logic leaves reset, so that a pulse taken at one edge only still resets the logic for one cycle.
Every run of the locked bench passes on A0's, C0's, D0's and E0's RTL.

The directed tests of the three faults are in a testbench of their own, ``tb/pme_axi_tb.sv``, since the project's bench is locked (``make REV=a0 axi-tests``, and ``c0``, ``d0``, ``e0``, in CI).
They pass on all four sources, and ``make axi-tests-selftest`` puts the three faults back into a copy of the RTL, on which each test fails for its own reason:

.. code-block:: text

   FAIL write_across_reset: PREFIX_VALUE write to 101b8 with the core reset taken 1 core edge after its acceptance: the register holds the second write's data de7d009a, written 2182ff65 (and 46 more)
   FAIL read_order: read of 00808 answered 155 axi_clk cycles after its acceptance, beyond 40 (and 3 more)
   FAIL readies_in_reset: core reset taken 1 core edge before the offer (off an axi_clk edge, input 0.75 cycle before it), held 4 cycles: 3 handshakes at core edges with the core logic in reset, first AW at core edge 24701 (and 1 more)

Only 2 of the 20 reset phases of ``readies_in_reset`` catch the third fault, both with the first stage one core edge before the offer and off an ``axi_clk`` edge.
A write that a core reset of 100 cycles holds was answered 55 to 56 ``axi_clk`` cycles after its acceptance, so the 40-cycle bound leaves out the cycles in which a core reset holds an access.

The top's south-east corner
---------------------------

With the new slave and synchronizers, the A0 top's first global route was 8 tracks over on M3 in the die's south-east corner, and 2 tracks with 14% of the tracks kept back.
The wires ran up the east strip from the east pass-through stage's input gates, which the placer had gathered in the corner, to their flops beside the pins.
``flow/pme_top.place.tcl`` now puts each of the 1,056 input gates beside its flop in its row before global placement (commit 21e4d38), and the first route and the route after repair leave no overflow on the A0 and D0 tops.

D0's verdict output budget
--------------------------

``make partition-budgets`` now also times the worst path out through each group of a partition's output pins on the routed top and gives the output delay that the partition would have to meet.
On run 24's D0 top, the verdict group needs 488.3 ps after the result partition's pins, 450 ps outside the slice and 38.3 ps of the top's own path, so the budget derived as ``vd_ready``'s, with its 15.5 ps of margin, is 505 ps.
The result partition was closed against the derived budget and above it in twelve layouts, and every global route left overflow:

.. list-table::
   :header-rows: 1

   * - Output budget (ps)
     - Tracks kept back
     - Other change
     - First route
     - Route after repair
   * - 530
     - 10%
     -
     - 4 tracks over in 4 gcells, west channel mouth
     - not reached
   * - 530
     - 9%
     -
     - 6 in 5, west channel mouth
     - not reached
   * - 530
     - 11%
     -
     - 9 in 7, west channel mouth
     - not reached
   * - 530
     - 10%
     - no cell in the top 3 um of either channel
     - none
     - 4 in 4, west channel at 230 um
   * - 530
     - 10%
     - the same, and all 50 rounds of the router
     - none
     - 4 in 4
   * - 530
     - 9%
     - no cell in the channels' top 3 um
     - 2 in 2, south-east corner of the middle register files
     - not reached
   * - 530
     - 8%
     - no cell in the channels' top 3 um
     - 1 in 1, the same corner
     - not reached
   * - 530
     - 10%
     - place density 0.68
     - 1 in 1, the same corner
     - not reached
   * - 530
     - 10%
     - place density 0.64
     - 1 in 1, the same corner
     - not reached
   * - 520
     - 10%
     - no cell in the channels' top 3 um
     - 1 in 1
     - not reached
   * - 510
     - 10%
     - no cell in the channels' top 3 um
     - none
     - 4 in 3
   * - 505
     - 10%
     -
     - 3 in 3
     - not reached

Every gcell over had free tracks, over the capacity less the tracks kept back.
The partition therefore keeps the slice's 450 ps and run 22's layout (commit 70e896e), and ``make REV=d0 partition-budgets`` fails on the verdict group, which is listed in ``signoff/pending``.

E0
--

The change on run 24's D0 top reads no D0 net with short slack, so the read of ``u_axi.xfer_addr[14]`` that missed setup in run 23 is gone.
A spare buffer before such a net may now take only a spare within 20 um of the net's driver (``E0_SHIELD_REACH``).
The first pass stopped on the lock flop's output at 119.7 ps of transition, under the 120 ps at which a pass then named a net to the next, so the stage now names a net above 110 ps, and the third pass maps the lock onto 48 spares with 94 nets changed.

Rebuild and sign-off
--------------------

Every level of A0 to E0 was built again from an empty build folder with the scripts of commit 17a2084, at 8 threads, and signed off once with ``--record`` (sign-off 1.6d).
A0's partitions came out byte for byte as in run 22, and B0's partitions with the same sign-off figures.

.. code-block:: text

   SIGNOFF PASS pme_bank: 28 passed
   SIGNOFF PASS pme_result: 28 passed
   SIGNOFF OPEN pme_top (not signed off): 27 passed; open: ir, drc
   SIGNOFF PASS pme_bank_b0: 29 passed
   SIGNOFF PASS pme_result_b0: 29 passed
   SIGNOFF OPEN pme_top_b0 (not signed off): 28 passed; open: ir, drc
   SIGNOFF OPEN pme_top_c0 (not signed off): 28 passed; open: ir, drc
   SIGNOFF PASS pme_bank_d0: 27 passed
   SIGNOFF PASS pme_result_d0: 27 passed
   SIGNOFF OPEN pme_top_d0 (not signed off): 27 passed; open: ir, drc
   SIGNOFF OPEN pme_top_e0 (not signed off): 28 passed; open: ir, drc

The first D0 top sign-off ran before the D0 partitions' and C0's runs and failed on levels and frozen, and E0's first run failed only on the stale pending row of run 23's setup miss, which was then removed; both were run again.
E0's change uses 54 spare cells and changes 100 nets (53 new, 47 rerouted, longest 78.0 um), setup +7.0 ps and hold +8.2 ps in its sign-off.

Own checks: A0 22 of 22, B0 12 of 12, C0 15 of 15, D0 16 of 17 and E0 15 of 16, where ``partition-budgets`` fails as ``signoff/pending`` states.
Crossing skew (late and early): A0 38.3 and 98.2 ps, B0 37.9 and 93.2, C0 37.6 and 24.0, D0 36.3 and 81.0, E0 36.4 and 3.5.

Not run: one ``make signoff`` from a clean checkout, further drc draws on the new tops, and CI after the documentation commits (CI passed 31 of 31 at commit 17a2084).
