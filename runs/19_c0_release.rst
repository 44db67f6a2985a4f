19 Revision C0, and release 1.1
===============================

Revision C0 answers AXI4-Lite accesses to the unused region with DECERR and misaligned accesses with SLVERR, with no effect and zero read data.
It is built by a functional ECO on the routed B0 top, and this run rebuilds A0, B0 and C0 from one clean checkout.

The change
----------

The patch ``eco/c0/rtl.patch`` changes two modules and adds no register.
``pme_axi_slave`` decodes the response from ``xfer_addr``, which holds the access's address from its start until its B or R handshake, and drives ``axi_bresp`` and ``axi_rresp`` with it instead of 2'b00.
``pme_reg_bridge`` forces the region bits to 0xF when address bits 1:0 are not zero, so a misaligned access decodes as the unused region.
The bridge already answers the unused region at once, with no partition access and zero data, so a misaligned access now does the same, and the unused region itself behaves as in B0 apart from its response.

``make c0-sources`` applies the patch and the bench patch ``eco/c0/bench.patch`` to a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/c0/src``, and ``designs/pme_top_c0.json`` describes that copy.
The patched top is synthesized with A0's settings into ``build/pme_top_c0/synth.v`` (4,011 cells, against 4,000 for B0's RTL).
Its response decode is the cone of seven cells that synthesis maps from the registers ``u_axi.xfer_addr[0,1,17,18,19]`` to the response ports, and the bridge's change maps into its region decode.

The ECO
-------

``eco/c0.tcl`` opens the routed B0 top and changes it with the database's own commands, finding every object by query:

1. It adds the response decode with the cells that synthesis chose (three inverters, AO21, AND2, an inverter and OR2) and moves the four dont-touch port buffers of ``axi_bresp`` and ``axi_rresp`` from the tie cell to the decode.
2. It gates each region bit that the bridge reads with the decode's ``aligned`` signal (an AND2 on the registers' complement output, and a NAND2 where the bridge reads the true bit through an inverter).
   Only the loads whose logic ends at ``u_bridge`` registers move, since the same register outputs hold the slave's own address and feed the scan chain.
3. It removes the cells that are left without a load, which is the tie cell ``_06280_``.
4. It places each added cell on the fill nearest the centre of the pins that it joins, without moving any B0 cell, removes the fill under it and puts a narrow filler into a gap of one site.
5. It drops the wires of every net that an added cell joins, routes them again globally and in detail, and writes the database. ``flow/final.tcl`` then writes the final views and reports as for B0, and ``flow/gds.py`` merges the B0 partitions' GDS.

The script does not read the synthesized netlist. It builds the same response decode and the patch's region gate in place, and the sign-off's equiv check proves the routed result equal to the synthesized patched top, register by register, and its rtl check equal to the patched RTL.

The round takes seconds.
It added 14 cells and removed one, all in the north strip between x 193.7 and 202.4 um and y 274.6 and 279.7 um, beside the AXI4-Lite slave, where they replaced 38 fill cells and left room for two narrow fillers.
Each added cell stands within 1.1 um of the centre of the pins that it joins.
It dropped the wires of 20 nets, and global routing ended with no overflow and detailed routing with no marker.

.. list-table:: Cells of the change (``reports/eco/changes.tsv``)
   :header-rows: 1

   * - Cells
     - Kind
     - Function
   * - ``c0_address17``, ``c0_address18``, ``c0_address19``
     - INVx1, added
     - True address bits 17 to 19 from the registers' complement outputs
   * - ``c0_unused_region``
     - AO21x1, added
     - The unused region, ``axi_bresp[0]`` and ``axi_rresp[0]``
   * - ``c0_aligned``, ``c0_misaligned``
     - AND2x2 and INVx1, added
     - Address bits 1:0 zero, and its complement
   * - ``c0_error``
     - OR2x2, added
     - ``axi_bresp[1]`` and ``axi_rresp[1]``
   * - ``c0_region16_n`` to ``c0_region19_n``
     - AND2x2, added
     - The bridge's region bits, complement
   * - ``c0_region16`` to ``c0_region18``
     - NAND2x1, added
     - The bridge's region bits where it reads the true bit
   * - ``_06280_``
     - TIELOx1, removed
     - B0's constant of the response ports

Timing of the changed paths, each top in the layout tool's timer on the wires of its sign-off run in run 19 (``make c0-paths``, after the run):

.. list-table::
   :header-rows: 1

   * - Path
     - B0 setup at SS
     - C0 setup at SS
     - B0 hold at FF
     - C0 hold at FF
   * - ``xfer_addr`` into the bridge's registers
     - +334.8 ps
     - +276.3 ps
     - +70.4 ps
     - +77.9 ps
   * - Into ``axi_bresp`` and ``axi_rresp``
     - tied, no path
     - +667.2 ps
     - tied, no path
     - +69.5 ps

The bridge's paths lose 58.5 ps of setup at SS to the region gate and the added loads on the address registers, and keep more than 270 ps.
The response ports were tied in B0 and now start at the address registers, with more than 600 ps of setup to spare against their port budget.
The top's worst paths lie elsewhere, so its setup and hold stay at B0's figures.

Sign-off of C0
--------------

``signoff/pme_top_c0.toml`` includes the locked limits and B0's constraints, describes the patched sources (``designs/pme_top_c0.json``), takes the B0 partitions' views and GDS, and freezes outline, pins, pin order, ports, clock tree and placement of the routed B0 top.
The tie cell is the frozen table's only exception.
The frozen check does not count fill, and its first try with the 29 replaced fill cells under ``except`` failed on names that match no change, so the fill stands only in ``changes.tsv``.
B0's allowance of ``axi_bresp`` and ``axi_rresp`` as constant outputs is gone, and the structure check found no constant output.
Its goal ``eco_changed_pct`` holds added, resized and removed cells to 1% of the B0 top's cells.

Two earlier tries of the change failed sign-off and were mended in ``eco/c0.tcl``:
the added nets took their cells' names, which the netlist reader refused (equiv, power and frozen could not run), and the first region gate moved every load of the address registers but the scan path, including the slave's own hold of ``xfer_addr[16:19]``, so equiv and rtl found those four registers' next states changed.
The script now names each net apart from its cell, and follows each load to the registers it reaches, moving only those that end at ``u_bridge`` registers.

C0's sign-off in run 19 gave SIGNOFF OPEN on its ir and drc checks alone, the two ``tool:`` rows that A0 and B0 carry, with the same figures (``runs/signoff/pme_top_c0.txt``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 57 s
   PASS  rtl          6 of 6 items passed, 75 s
   PASS  bench        17 of 17 items passed, 157 s
   PASS  frozen       7 of 7 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 672 s
   OPEN  ir           0 of 2 items passed, 682 s
   OPEN  drc          3 of 4 items passed, 1256 s
           fail rule/M4.W.3: 2836 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN pme_top_c0 (not signed off): 27 passed; open: ir, drc; not applicable: lock, antenna, rebuilt, faults, record

The frozen check's items all read "0 changes" for outline, pins, pin order, ports, clock tree and placement, with the note "placement: frozen.except allows 1 changes", and it counts 14 cells added, 1 removed, 0 resized, 0 moved and 24 nets rerouted.
That is 0.092% of the B0 top's 16,381 cells against C0's own goal of 1%.

.. list-table:: The top, B0 against C0 (sign-off figures, B0's constraints)
   :header-rows: 1

   * - Figure
     - B0
     - C0
   * - Setup at SS
     - +65.9 ps
     - +65.9 ps
   * - Hold at FF (SS, TT)
     - +11.3 ps (+40.6, +20.9)
     - +11.3 ps (+40.6, +20.8)
   * - Worst data transition at SS
     - 82.9 ps
     - 82.9 ps
   * - Cells, cell area
     - 16,381, 2,161.4 um²
     - 16,394, 2,162.4 um²
   * - Hold buffers, SLVT
     - 4.98%, 0%
     - 4.98%, 0%
   * - Power with the partitions
     - 154.09 mW
     - 154.09 mW
   * - Wire length, vias
     - 364,372 um, 131,593
     - 364,428 um, 131,701
   * - Sign-off IR drop (``tool:``)
     - 3.82% VDD, 4.30% VSS
     - 3.82% VDD, 4.30% VSS
   * - M4.W.3 markers (``tool:``), in 232 of 1,160 windows
     - 2,836
     - 2,836

The bench's twelve runs passed on C0's RTL and on its synthesized and routed netlists, with 1000 Mwords/s and a latency of 17 cycles in ``test=workload``.
Coverage is 99.705% of lines and 99.655% of branches, and the mutation check caught 30 of 30 mutants over all modules and 19 of 20 in control logic, the survivor being the bank window's ``enc_lane == lane[0]`` stuck at 1, which a proof covers since run 15.
The directed run ``test=axi_errors`` checks every access that the change names against the reference model, and fails on B0's RTL at its first misaligned write (``write to 00001 answered 00, model 10``).

The own checks passed 15 of 15 on C0 (``make REV=c0 layout-checks``): four-state on the patched RTL, the scan shift through all 24 chains of the C0 top with B0's partitions, the chain order against B0 (``scan_order: PASS, 24 chains in the reference's order, 0 flops added at chain ends``) and its self-test on two flops of chain 22 that trade places (``chain 22: FAIL, order differs at position 40``), the floorplan and cell targets, clock insertion, flat timing (+59.3 ps setup at SS and +7.7 ps hold at FF, as B0), nested pins, SRAM power and flat IR (1.40% on each rail, as B0).

The rebuild
-----------

``make signoff C0_SIGNOFF_FLAGS=--record`` ran on a clean clone of commit b128439 with an empty build folder, at 8 threads, in 151 minutes, against 81 for run 18, because the machine was shared with other sign-off runs throughout.
It exited with status 0.
Every A0 and B0 level came out byte for byte as in run 18 in its final DEF, and sign-off's record check held each of the six runs to run 18's figures in ``runs/signoff.csv``.
C0's figures were recorded.
The bank and the result partition gave SIGNOFF PASS in A0 and B0, and the top SIGNOFF OPEN on ir and drc in A0, B0 and C0.
The own checks passed 22 of 22 on A0, 12 of 12 on B0 and 15 of 15 on C0.

The clone lay outside the folder that holds the locked limits, so the sign-off's lock check had nothing to compare and reported "not applicable" at every level.
``signoff lock`` in the working checkout gives LOCK PASS, and the configurations are those of run 18 apart from C0's.

After the run
-------------

``make c0-paths`` gave the path table above.
``make views`` wrote C0's hand-off views of the top in 40 seconds, 212.2 MB against 212.1 MB for B0's top, at commit c1e3608 on a build whose C0 layout is the same as run 19's, byte for byte in its DEF.
The C0 top's LEF, pin file and SDC files equal B0's.

The testbench gained tests after the run (commits 21a9fd4 to 8bc64b9), for mutants that sign-off's mutation check left alive with ``--seed 11`` (below), and C0's bench patch was regenerated for it.
The sign-off's design, bench, coverage, mutants and gatesim checks were run again with the new bench at every level of A0, B0 and C0, on layouts identical to run 19's, and every check passed at all seven runs.
The default draw caught 30 of 30 and 19 of 20 mutants at the bank and the top in every revision and 29 of 30 and 20 of 20 at the result partition, the survivors being the three mutants proved since run 15.

Review of release 1.0
---------------------

The sign-off's drc on ASAP7 runs the kit's deck on a random sample of the 10 um windows, and says so in a note.
In runs 18 and 19 it checked 37 of the 182 windows of each partition and 232 of the top's 1,160, in every revision.
Four other draws (``--seed`` 11 to 14) ran on run 18's layouts of every level of A0 and B0, each with its own output folder.

.. list-table:: drc, windows checked and judged markers
   :header-rows: 1

   * - Level
     - Run 18
     - Seed 11
     - Seed 12
     - Seed 13
     - Seed 14
     - Windows checked at least once
   * - bank, A0 and B0
     - 37, none
     - 37, none
     - 37, none
     - 37, none
     - 37, none
     - 96 of 182
   * - result, A0 and B0
     - 37, none
     - 37, none
     - 37, none
     - 37, none
     - 37, none
     - 89 of 182
   * - top, A0 and B0
     - 232, M4.W.3 2,836
     - 232, M4.W.3 3,606
     - 232, M4.W.3 2,664
     - 232, M4.W.3 3,024
     - 232, M4.W.3 2,886
     - 576 (574 in B0) of 1,160

The partitions had no judged marker in any draw.
At seeds 13 and 14 the result partition shows 11 markers of GATE.S.1, a rule that the sign-off counts but does not judge because stock blocks break it too (the top breaks it 450 to 530 times a draw); they stand in a column at x 32.44 to 32.53 um, y 180.61 to 180.92 um, on the left poly edge of an OA332x1 cell where it meets a narrow filler.
At the top every draw found only the known M4.W.3 class, the same count in A0 and B0, and ``checks/nested_pins.py`` put every marker of every draw on a nested SRAM supply pin, so no new class was found and nothing was changed in the layouts.

The mutation check was run once with ``--seed 11`` at each level (A0, since B0 has the same RTL) and passed its bars: 28 of 30 and 19 of 20 at the bank, 26 of 30 and 19 of 20 at the result partition, 28 of 30 and 18 of 20 at the top.
Of its 12 survivors, five change no output and are now proved in ``tests/proofs`` (``history_reset``, ``aligned_request``, ``count_read``, ``store_full`` and ``done_reset``), and seven could change an output and got tests in the bench: a second read of every prefix value (bank 24), prefix hits at all four alignments in every bank (top 3), AXI4-Lite addresses and data moved off after each handshake (top 93), rules read back at one-hot pattern numbers (result 6), the snapshot read after a core reset (result 11), a verdict receiver that raises ``vd_ready`` only after it sees ``vd_valid`` (result 28), and the last list of each snapshot round shifted by one byte (result 94).
Result mutant 20 (bank 3's ``check_done`` without reset) survived its test, a one-cycle core reset swept over the 24 cycles after a packet, since the four banks' done events arrive alike, and ``done_reset`` proves it changes no output under that condition.
Three proofs rest on an environment that they assume: the banks' done events alike (``done_reset``), word-aligned accesses at the bank (``aligned_request``, which the interface asks of A0 and B0 and C0's bridge enforces), and one verdict for each counted packet behind the ingress hold (``store_full``).
With the new tests, seed 11 leaves 29 of 30 and 19 of 20 caught at the bank, 29 of 30 and 20 of 20 at the result partition, and 29 of 30 and 19 of 20 at the top, every survivor proved.

Synthesis of the bank warns that ``u_window.tag_prefix[7]`` is read without a driver and that an unknown value may reach the bank registers (SV-295, WIR-001).
Entry 7 is never written, and the suffix lookup's index ``8*lookup_lane+6`` is only ever 6 or 14.
``tools/synthesis_findings.rst`` records the log lines and the cause, and the proof ``tag_prefix_entry`` shows that no output of the window depends on entry 7; its self-test, which reads entry ``8*lookup_lane+7``, fails.
``make mutant-proofs`` now runs eleven proofs, each with a self-test that fails, in about 15 minutes on one core.

What failed or went unchecked
-----------------------------

- The top's ir and drc in every revision, faults of the sign-off command kept as ``tool:`` rows. ``make flat-ir`` and ``make nested-pins`` stand in and pass.
- The sign-off's drc sample leaves windows unchecked: after five draws, 86 of the bank's 182 windows, 93 of the result partition's and 584 of the top's 1,160 (586 in B0) were never checked by the kit's deck.
- The sign-off's lock check did not apply in the clone (above).
- The proposed tests were not run on gate-level netlists other than by the sign-off's gatesim check after the run.
- The partitions' hand-off views were not written again, since their layouts are byte for byte run 18's.
