Chinhoyi-PME design review
==========================

The *Chinhoyi-PME plan* was reviewed before any design work, by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it, in ordinary operation, at limits, errors and mode changes, and against its budgets, and reported only faults that they could show with a failing case.
The plan was corrected for each finding below, and the last column names the testbench run or flow run that covers the fix.
Runs of the testbench are named by their arguments (``test=boundary``).

.. list-table::
   :header-rows: 1
   :widths: 20 27 8 26 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. An AXI-Lite access can wait without bound behind lookups.
     - Bank 0 holds prefix 00 00 00 00 with a full mask and the payload is all zeros. Every word hits and reads the lower suffix SRAM pair, so with back-to-back packets a suffix write waits as long as the traffic lasts (about 2,300 cycles for a 9 KB payload) and blocks every later access.
     - serious
     - After 16 cycles of waiting, ingress takes ``pl_ready`` low for one cycle and the banks hold both lanes (``bc_hold``), which frees every lookup port within 12 cycles. An access waits about 28 cycles at most, and latency grows to 18 at most.
     - ``test=axi_collide``, with a hit on every word while suffix and rule entries are written and counters read, each access checked against the bound
   * - R2. An asynchronously asserted reset lets a port accept a word that is then lost.
     - ``core_rst_n`` falls at 10.3 ns and the logic is cleared at the 11 ns edge, while ``pl_ready`` comes from a synchronous-reset flop and is still high. Upstream counts the word as sent. AXI-Lite has the same fault, and ASAP7 has no scan flop with an asynchronous reset.
     - serious
     - Each reset is asserted and released through two plain scan flops. The first stage takes the domain's ready and valid outputs low and the second resets the logic.
     - ``test=reset_core``, ``test=reset_axi`` and ``test=reset_pb``, each reset alone in mid-traffic, with an access in the first cycle after it ends and an assertion that no handshake completes during it
   * - R3. Tables can be read before they are written, and registers behind clock gates miss the reset.
     - After power-up a random prefix matches, reads a random suffix entry and rule, and increments a random counter. A prefix word's gate enable is low during reset, so its synchronous reset never arrives.
     - serious
     - An all-zero mask turns a prefix off, and masks reset to zero through the gate enable. Suffix and rule entries carry a valid bit, and the specification states the order in which software programs the tables.
     - Every testbench run starts with traffic before any table is written and checks that its verdicts have no hits. Sign-off runs every bench run on the synthesized and the routed netlist of each level from three random starts and from all ones (runs 07 and 08), and the four-state simulation (``make four-state``) shows no control output unknown after reset
   * - R4. AXI-Lite counter accesses collide with increments.
     - An increment reads counter X at edge t and writes it at t+1, and an AXI-Lite clear writes X at t+1 on the same write port, so one write is lost. A read of the low word 0xFFFFFFFF, then an increment, then a read of the high word is wrong by 2\ :sup:`32`.
     - serious
     - Counter accesses take a slot of their own in the read-modify-write pipeline, with forwarding. Reading the low word captures all 64 bits.
     - ``test=axi_collide``, clearing and reading a counter that is incremented every cycle, checked against the reference model. The carry between the halves (2\ :sup:`32` increments) is too far for a short run and is not tested
   * - R5. Bytes of the previous packet can complete a prefix.
     - Packet A ends with "x A B" and packet B starts with "C D e f". B's first window holds "ABCD" at lane 1, and B reports a signature that it does not contain. Stale bytes past ``pl_bytes`` match the same way.
     - serious
     - Each window and history byte carries a valid bit, cleared at ``pl_sop``. Bytes past ``pl_bytes`` are never valid.
     - ``test=boundary``, with prefixes split across packets and across the unused bytes of a partial last word
   * - R6. A drain of variable length lets packets finish out of order.
     - Packet P has a hit in its last word, whose compare waits 8 drain shifts, so its event and ``ev_done`` leave at edge 11. A one-word packet Q without hits would be done at about edge 6, so the result partition would close P without its hit and charge the hit to Q.
     - serious
     - Each lane drains for 8 shifts after its last word, ``ev_done`` leaves 11 cycles after the last word, and a lane is free 8 cycles after it. Events carry a packet tag that the result partition checks.
     - ``test=boundary``, with a packet that hits in its last word followed by a one-word packet without hits, both verdicts checked
   * - R7. The hit list cannot be read from one packet under traffic.
     - Reading 16 entries over AXI-Lite takes at least 128 ns, while 16-word packets bring a new verdict every 17 ns, so the entries come from several packets.
     - serious
     - A write to ``SNAPSHOT`` freezes a copy of the latest hit list with its sequence number.
     - ``test=snapshot``, during 16-word traffic, with the copy compared against one verdict of the model
   * - R8. B0 has no hold headroom at macro inputs.
     - A staging flop driving ``wd_in`` of a ``fakeram_256x128`` at FF arrives about 56 ps after the clock, against 50 ps of hold and 10 ps of B0 uncertainty. About 550 such pins in a bank and 1,200 in the result partition would each need a buffer, against 4% allowances of 1,120 and 720 instances.
     - serious
     - A0 repairs hold at macro inputs and partition inputs with B0's 10 ps.
     - B0 ECO run (not run yet), counting the added, resized and moved instances of each level against 4% and 2%
   * - R9. The plan had no clock latency budget between the partitions and the top.
     - A bank's own tree is about 110 to 145 ps at FF. A top register clocked at the partition pin misses hold by about 55 ps on each of about 430 boundary bits, which would take about 1,700 hold buffers, more than the top's 8% share.
     - serious
     - Each partition's insertion delay is a design figure recorded with its timing views, and the top's tree clocks its boundary registers at the partitions' register arrival.
     - Flat timing of the routed slice at FF (run 08): worst hold +6.1 ps, on an AXI-Lite input of the top. The top's hold buffers are 3.0% of its cell area
   * - R10. ``ICGx1`` cannot drive a 32-flop prefix word.
     - About 17 fF of load gives about 245 ps of clock transition at SS, against 100 ps for clock nets and 60 ps at typical in sign-off.
     - minor
     - Each prefix word uses ``ICGx4``, or two gates.
     - Sign-off of ``pme_bank`` (run 07). ``ICGx4`` still gave 67.4 ps of clock-pin slew at TT, because a word's flops spread over 60 um, so the layout uses ``ICGx8DC`` and splits a gated net longer than 40 um over two gates; the clock-pin slew is then 58.3 ps against 60
   * - R11. A bank's north end is denser than planned.
     - In the reviewed floorplan the prefix array needs about 2,500 um² of cells in a north end of about 4,600 um² (54% at 48 prefixes, 63% at 56), while the column between the SRAMs stays near 20%.
     - minor
     - The prefix array also takes the upper part of the column, under a density cap.
     - Placement of ``pme_bank`` (run 05): 55.5% placed utilization, and the trial global route reports no crowded area
   * - R12. Very short packets sent back to back run below 781.25 Mwords/s.
     - Two lanes allow at most two packets in n + 8 cycles, so 4-word packets reach 667 to 727 Mwords/s. A 25GbE port never delivers them that fast.
     - minor
     - The throughput workload uses packets of 16 to 375 words, and the specification states the rate for shorter ones.
     - ``test=workload``, with its throughput figure
   * - R13. A short signature at the end of a packet has no hash bytes.
     - A prefix that ends at the packet's last byte has no following bytes to hash, so its suffix entry can't be found.
     - minor
     - Missing hash bytes read as zero, and a tail shorter than two bytes is stored under all eight hash values.
     - ``test=boundary``, with such signatures ending at the last byte
   * - R14. The rule table cannot take 32-bit writes, and no entry can be withdrawn under traffic.
     - A 128-bit rule written 32 bits at a time into a macro without a write mask overwrites the other 96 bits.
     - minor
     - Entries wider than 32 bits are written from a staging register and read into a capture register. Suffix and rule entries carry a valid bit.
     - ``test=axi_collide`` and ``test=random,seed=N``, writing, reading and withdrawing entries under traffic
   * - R15. ``pl_bytes`` cannot express an empty payload.
     - A packet of one word with no valid byte has no encoding, since 0 means four bytes.
     - minor
     - The specification states that every packet carries at least one byte.
     - ``test=boundary``, with one-byte packets

Second review
-------------

A second reading of the plan against the requirements gave the cases below.
Each was run as a directed test on the design as it stood, and only R17 failed.

.. list-table::
   :header-rows: 1
   :widths: 20 27 8 26 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16. A lone reset of one domain can hang AXI-Lite or answer a read with old data.
     - ``core_rst_n`` alone leaves ``axi_arready`` high, so a read is accepted while the partitions are in reset. ``axi_rst_n`` alone, while a ``SUFFIX_READ`` waits up to 28 cycles for its table, lets the next read be completed by the old access.
     - serious
     - None needed. The AXI-Lite ready outputs follow the core reset, an access accepted before a core reset is carried out after it, and an access after an AXI-Lite reset starts only once the bridge has ended the old one. The specification now states the last point.
     - ``test=reset_core``, and ``test=reset_axi`` with the reset released 9 cycles into a waiting ``SUFFIX_READ`` and ``ID`` read in the first cycle after it
   * - R17. Rewriting a prefix under traffic lets an old match report the new signature.
     - Prefix 5 of bank 1 matches in word 2 and the source stops after word 5, with the match not yet looked up. Software clears the mask, writes new suffix entries (pattern 9, length 0) and a new value and mask. When the packet resumes, the old match reads the new entry and pattern 9 is counted.
     - serious
     - A mask write drops every match of that prefix that has not yet started its suffix lookup, for the two cycles in which matches found with the old mask still reach the history lanes, before the write response. The failing case counted pattern 9 once before the fix.
     - ``test=axi_collide``, with the case above, and ``test=random,seed=3``, which changes a prefix under traffic
   * - R18. Static IR analysis can take less SRAM power than the requirements assume.
     - With macro clocks gated by their access enable, a suffix SRAM reads 1.4 mW on average instead of 2.0 mW, so the bank's grid is judged at a lighter load.
     - moderate
     - The SRAM clocks are not gated. Each SRAM instance of the sign-off power analysis must draw at least 2.0 mW (256x128) or 0.9 mW (128x64), and an own check reads them from that analysis.
     - ``make macro-power`` on the sign-off runs of run 12: at least 2.82 mW per 256x128 and 5.51 mW per 128x64
   * - R19. The order between two matches of one bank in one word is open.
     - Prefix 3 ends at lane 2 and prefix 7 at lane 0 of the same word, and both tails match. Position order takes prefix 7, prefix-number order takes prefix 3, and the verdicts differ.
     - moderate
     - None needed in the design. The specification states the order (lowest offset, then lowest prefix number) and that the other matches of that bank in that word are dropped, even when the one taken fails its tail.
     - ``test=boundary``, with both orders and a winner whose tail fails

Third review
------------

The result partition's floorplan was read again after its register files moved north of a 10.8 um junction, against the specification alone.
The cases were worked through the floorplan script, its settings and the placement picture, and one fault was found.

.. list-table::
   :header-rows: 1
   :widths: 20 27 8 26 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20. The south pins are not held to the logic column.
     - The plan puts ``vd_*`` and ``scan_*`` within the logic column (18.88 to 42.90 um), but the floorplan lets the 139 south pins take the whole south edge. In the placement picture one of them stands about 1 um from the south-west corner, below the west rule table column and about 18 um from the column, so its wire must pass under or over that rule table. The other pins land in the column because the pin placer runs before placement and counts unplaced cells at the centre of the die.
     - minor
     - Constrain the south pins to the span between the two rule table pin edges, derived from the table positions, where 139 pins take 278 of the 500 M5 tracks at the placer's two-track spacing.
     - open. Tried in the flow: with the pins held to the column the placement changed and the first global route overflowed by 3 tracks north of the junction (x 38.8 um, y 183 and 218 um), so the change was not kept (run 17).

These cases showed no fault.
The event pins of banks 0 and 1 enter the west edge and those of banks 2 and 3 the east edge, between 174.32 and 181.12 um, facing ``u_bank1`` and ``u_bank2``.
Each side's 28 × 2 = 56 pins take 112 of the 141 M4 tracks in that band.
Events reach their own counter channel within about 16 um of the pins, and the address pins of a lower rule table, near its north end, within about 100 um.
Every rule table and register file has its pin edge on the column or channel it serves, and the channels are 11.988 and 12.028 um wide.
The register bus, the descriptor, ``rs_hold``, the clock and the reset leave north toward ingress and the clock root, and the verdict and scan pins face the south strip.
The outline (core 57.456 x 252.72 um, 53.9%) follows from the stated sizes.
Every register file is crossed by at least one M5 strap position at the 5.4 um pitch.
The partition's inputs are repaired to B0's 10 ps in A0.
The flop, port buffer and two hold buffers of each event input take about 33 um² on one side, against about 114 um² of junction rows between that edge and the logic column, so the B0 ECO has room there.

Review of revision C0
---------------------

Revision C0 adds the AXI4-Lite error responses by a functional ECO on the routed B0 top.
Its plan was reviewed before the change was built, and the plan was corrected for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 20 27 8 26 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1. Freezing placement fails once the ECO removes a B0 cell.
     - In B0 ``axi_bresp`` and ``axi_rresp`` are driven by one tie cell behind four dont-touch port buffers. Once the buffers take the response decode, the tie cell has no load, and removing it fails the frozen placement check, as would removing replaced gates of the bridge's decode.
     - serious
     - The removed cells stand under the frozen table's ``except`` with their reason and count in the 1% allowance. The ECO removes only cells left without a load and names each in its log and in ``reports/eco/changes.tsv``. Fill under the added cells is removed and listed there too; the frozen check does not count fill.
     - C0's sign-off frozen check, with ``_06280_`` (the tie cell) as its only exception, and the goal ``eco_changed_pct`` (run 19)
   * - C2. A bridge flop stitched at the end of the AXI4-Lite chain crosses clocks.
     - ``u_bridge`` runs on ``core_clk`` and chain 22 on ``axi_clk``, so a bridge flop at the end of chain 22 would shift on the wrong clock.
     - minor
     - A flop that must be added goes to the end of a chain of its own clock (22 for ``u_axi``, 20 or 21 for ``u_bridge``). C0 needs no flop, since the response is decoded from ``xfer_addr``, which holds the address until the B or R handshake.
     - ``make REV=c0 layout-checks``: the scan shift through all 24 chains of the C0 layout (run 19)
   * - C3. Nothing holds the scan order once connections change.
     - The frozen table has no scan-order key, and the netlist can't be kept in a functional ECO, so a change that rewired an SI pin would pass sign-off.
     - minor
     - The own check ``make scan-order`` traces every chain of the C0 layout from ``scan_in`` to ``scan_out`` and compares its order with B0's. A flop added at a chain end must be listed with its reason.
     - ``make REV=c0 layout-checks``, with the check's self-test on a copy of B0 in which two flops of chain 22 trade places (run 19)
   * - C4. B0's constant-output allowance and "every response is OKAY" become false.
     - C0 drives ``axi_bresp`` and ``axi_rresp`` from the decode, so B0's allowance of them as constant outputs would hide a response stuck at OKAY, and the interface document would state the wrong responses.
     - minor
     - C0's configuration drops the ``[[allow]]`` of both ports, and *Chinhoyi-PME ports and registers* states C0's responses in its AXI4-Lite section.
     - C0's sign-off structure check (run 19)
   * - C5. The first sentence of the change and its rules disagreed on aligned accesses to unused offsets.
     - A read of 0x50008, a read of a bank's unused offset and a write to ``BANK_INFO`` fell between "an unused address gets an error" and the rules, which give an error only in the unused region and for misaligned addresses.
     - minor
     - Only the unused region 0x60000 to 0xFFFFF and misaligned addresses get an error. Every other access keeps B0's OKAY.
     - ``test=axi_errors``, with each such access and its response and data checked against the reference model

Review of revision D0
---------------------

Revision D0 is the 1.1 GHz grade, implemented anew at every level from C0's RTL.
Its plan was reviewed before the build, and the plan was corrected for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 20 27 8 26 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1. An added pipeline stage fails the locked testbench.
     - The testbench holds a packet with no held cycle in the 30 cycles before it to 17 cycles, so a register added at a bank's broadcast input gives "latency 18 cycles, limit 17" on almost every packet.
     - serious
     - D0 keeps A0's verdict-path stages and cycle behavior. Timing comes from threshold voltage first, and no stage was needed: D0's RTL differs from C0's only in the register files' clock gates.
     - Every testbench run on D0's RTL and netlists, with ``FIGURE verdict_latency_cycles`` at 17 (runs 20 and 21)
   * - D2. Fixed partition outlines leave no room for a faster netlist.
     - A0's partitions start at 49.5% and 53.9%, so 5% more cell area would give 52.0% and 56.6% against 50% and 54%.
     - serious
     - Each D0 partition is sized from its own cell area at 50% or 54%. The result partition comes out 0.43 um wider than A0's and the bank one macro pitch taller, and the top keeps A0's outline and pins with 11.808 um channels.
     - The own floorplan and cell target checks on D0 (``make REV=d0 layout-checks``) and sign-off's frozen check of the D0 top against C0 (run 21)
   * - D3. Static IR at 1.1 GHz exceeds the partition and top shares.
     - Scaled by the clock, the result partition's 0.75% and the top grid's 1.16% and 1.17% become about 0.83% and 1.28%.
     - serious
     - Each register file's read and write clocks are gated by their access enables (``d0/rtl.patch``), which takes the result partition from 62.9 mW at 1.0 GHz to 21.8 mW at 1.1 GHz on the register files' gated Liberty power. The sign-off configuration still charges each register file the specification's 0.99 mW for power and IR (``[power] macro_mw``), which gives 28.7 mW, and no strap needed strengthening.
     - Sign-off's ir check at every D0 level and ``make REV=d0 flat-ir`` (run 21)
   * - D4. The AXI4-Lite clock of the 1.1 GHz part was not stated.
     - A 500 MHz fabric clock would make the bridge's single-cycle paths an unsynchronized crossing.
     - minor
     - ``axi_clk`` is generated from ``core_clk`` in both modes, divided by 2 (550 MHz) in the functional mode and by 1 at the shift rate, since the tester drives both clock ports at 10 ns while shifting.
     - Sign-off's sdc and clocks checks of the D0 top (run 21)
   * - D5. R20 would return on the floorplan where it overflowed.
     - Holding the result partition's verdict and scan pins to its logic column overflowed global routing by 3 tracks in A0, and the plan brought it back without changing the cause.
     - serious
     - R20 is not taken up in D0, so A0's pin placement is kept and R20 stays open. D0's result partition needed its own routing changes to route with no overflow (run 20).
     - The result partition's global route on D0 (runs 20 and 21)

Review of revision E0
---------------------

Revision E0 adds a table write lock to D0 as a metal-only change on spare cells, which D0's base carries at every level from release 1.3 on.
Its plan was reviewed before the spares were placed and before E0's logic was written, and the plan was corrected for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 20 27 8 26 19

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1. A core reset with the lock set leaves the slice matching nothing.
     - The core reset clears every prefix mask, so with the lock still set every ``PREFIX_MASK`` write of the reload gets SLVERR and no verdict reports a hit until the AXI4-Lite slave is reset.
     - serious
     - The lock is also cleared while the core reset is in effect, through the slave's view of the core side's ready, and the reset table of *Chinhoyi-PME ports and registers* says so.
     - ``test=reset_core`` in E0's bench patch, which sets the lock, resets the core alone, loads the prefixes again and sees matches
   * - E2. Suffix entries could not be read back while locked.
     - ``SUFFIX_READ`` is a write and the only read path of a suffix entry, so a lock over the whole bank region broke AXI4-Lite access to every table.
     - serious
     - The lock blocks only the writes that change a signature or a rule: ``PREFIX_VALUE`` and ``PREFIX_MASK`` (0x0000 to 0x07FF), ``SUFFIX_WRITE`` (0x0840) and ``RULE_WRITE`` (0x40010).
     - ``test=axi_errors`` in E0's bench patch, with each blocked register refused and read back unchanged and every open register working as in D0
   * - E3. A bank with spares outgrows the die's height.
     - The bank grows north in 2.16 um steps from D0's 257.04 um, so 2% of spares would take it to 259.20 um, over the 258.96 um between the top's strips.
     - serious
     - Every partition keeps D0's height (``CORE_HEIGHT`` in the bank's D0 settings) and grows in width, and the top's channels give the row its width.
     - The own floorplan and cell target checks on D0 and sign-off's frozen check of the D0 top against C0 (run 22)
   * - E4. A share of the top's cells gives too few spares where a fix lands.
     - The top's logic lies along about 2,300 um of strips and channels, so a share of its cells leaves gaps, and a share by flip-flops puts three quarters of the spares in the pass-through stages.
     - serious
     - The top's spares follow the 20 um rule over the logic that a fix can reach, with four or more groups by the AXI4-Lite slave and bridge and a token share of two groups in each pass-through strip.
     - ``make REV=d0 spare-inventory`` (run 22), with six groups within 20 um of the slave and bridge, and E0's mapping (run 23), which took 53 gates from spares up to 47.1 um away, since the groups within 20 um hold too few (``make e0-fit-selftest``), and whose longest changed net is 77.6 um
   * - E5. The library has no 2:1 mux.
     - A spare group planned with a mux cell could not be built from ASAP7's cells.
     - minor
     - The group carries an AO22 in its place.
     - ``make REV=d0 spare-inventory``, which checks every group's cells (run 22)
   * - E6. The design check allows twelve bench runs, and D0 already has twelve.
     - A run of its own for E0 would take the count to thirteen.
     - minor
     - E0's tests extend four existing runs through ``e0/bench.patch``.
     - Sign-off's design and bench checks on E0, in CI and in run 23
   * - E7. A spare gate on the crossing into the bridge would likely fail setup at 1.1 GHz.
     - D0's crossing from the AXI4-Lite slave into ``u_bridge`` meets setup at SS by +25.4 ps (run 21), and one more gate on it takes about that.
     - minor
     - The slave decides the block on ``axi_clk`` when it starts the access and hands the bridge the address with bit 0 set, so the unchanged bridge refuses it as C0's misaligned write, and nothing on the core side changes.
     - E0's sign-off slack check (run 23), which fails by 26.8 ps on this crossing: the core side is unchanged, but the lock's read decode loads ``u_axi.xfer_addr[14]``, whose path into ``u_bridge`` then misses, so the finding stands open for the change's wiring
