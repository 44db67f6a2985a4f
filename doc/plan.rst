Chinhoyi-PME plan
=================

Chinhoyi-PME is the payload signature matcher for one 25GbE port of a 400G network security processor, which has 16 such slices.
The slice takes a packet's payload as a stream of 32-bit words, looks at each byte position for any of up to 1,792 programmable signatures, and returns one 128-bit verdict for each packet.
It is built in ASAP7 for a 1.0 GHz core clock, with 28 SRAMs and 164,412 routed cells (run 18), where the specification estimated 138,000.
A0 is the first revision, and B0 is A0 after an ECO to tighter hold and transition rules.

This plan is the specification of the slice, with its floorplan and clocking.
You find the ports, registers and access rules in *Chinhoyi-PME ports and registers*, and this plan does not repeat them.
Figures marked with a run number were measured in that run, and the run records give the reports behind them.

Matching scheme
---------------

A signature is a 4-byte prefix, which may be masked bit by bit, followed by a tail of up to 30 bytes.
The slice divides the search as *Deep Packet Filter Design for Reconfigurable Devices* does in Section 3.2 (Using Embedded Memories).
Logic finds the prefix at all four alignments of the input word, and the index of the prefix reads the rest of the pattern from memory for one wide compare against the realigned payload that follows.

Three things differ from that paper.
The prefixes are held in registers and the tails in SRAM, so software can change the whole set at any time.
The paper keeps to one prefix detection per cycle by partitioning the signature set (Section 3.2.1, Pattern Partition), whereas each bank here has a priority encoder that picks one match per word, in the manner of the paper's hardwired priority index encoder (Section 2.2, Signature Index).
And three hash bits of the two bytes after the prefix select one of eight tail entries, so up to eight signatures share one prefix.

Each of the four banks holds ``NUM_PREFIXES`` prefixes, and the slice holds 4 × ``NUM_PREFIXES`` × 8 signatures.
``NUM_PREFIXES`` sets both the size and the capacity of a bank.
Any value from 32 (1,024 signatures) to 56 (1,792) is accepted, and the suffix address has room for 64.
The specification planned 48 prefixes (1,536 signatures), to be fixed after the first synthesis at the value that brings a bank nearest 28,000 cells.
At 48 the bank synthesized to 23,357 cells, and each prefix costs about 310 cells, so no accepted value reaches 28,000 (run 01).
``NUM_PREFIXES`` is therefore 56, the largest accepted value, and the slice holds 1,792 signatures.

A match that passes its tail compare is a hit.
The result partition counts each hit against its pattern, looks it up in its bank's rule table, filters it by the packet's class and the hit's offset, and keeps the first 16 passing hits of each packet for the verdict.

Levels and units
----------------

The slice has three levels.
``pme_bank`` is hardened once and placed four times, ``pme_result`` is hardened once, and ``pme_top`` holds both, its own logic and the pass-through bus.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit
     - Function
   * - top
     - ingress
     - Registers ``pl_*``, numbers the packets, counts word offsets, broadcasts each word to the banks and sends the packet descriptor to the result partition
   * - top
     - AXI slave and bridge
     - AXI4-Lite on ``axi_clk``, and one register bus ``rb_*`` on ``core_clk`` to each partition
   * - top
     - pass-through
     - Two ``pb_clk`` register stages from ``pbi_data`` to ``pbo_data``, the first at the west edge and the second at the east edge, each with a reset synchronizer
   * - top
     - clocking, resets and scan
     - Reset synchronizers for ``core_clk`` (two, one of them for the verdict port) and ``axi_clk``, scan ports, clock gate wrappers
   * - bank
     - window
     - Seven-byte window (the current word and the three bytes before it) and two history lanes
   * - bank
     - prefix registers
     - ``NUM_PREFIXES`` value and mask words, each word behind its own clock gate
   * - bank
     - prefix array
     - Masked 32-bit compares of each prefix at four alignments (224 at 56 prefixes)
   * - bank
     - priority encoder
     - Hit lines to one index (prefix number and lane) per word
   * - bank
     - suffix lookup
     - Hash of the next two bytes, address ``{prefix[5:0], hash[2:0]}``, four SRAMs used as 512 x 256 bits, of which 56 × 8 = 448 entries are used
   * - bank
     - suffix compare
     - Realigns the delayed payload by lane, masked compare of up to 30 bytes, one compare per cycle
   * - result
     - rule lookup
     - One rule table per bank, class and offset filter
   * - result
     - hit list and verdict
     - First 16 hits per packet in position order, verdict assembly, verdict FIFO of 8 entries
   * - result
     - counters
     - One 64-bit counter per pattern (4 × 256) in eight two-port SRAMs, read-modify-write with forwarding

Pipeline
--------

A prefix found at lane ``a`` of word ``w`` ends in that word, and its tail ends by word ``w + 8`` at the latest.
Each hit is therefore compared when its word has reached depth 8 of its history lane.
The history advances with each accepted word.
After a packet's last word, its lane is shifted with empty words for 8 more cycles whether or not a hit is pending, while the next packet fills the other lane.
All banks thus finish a packet at the same fixed time.
``ev_done`` leaves 11 cycles after the last word, and the lane is free again 8 cycles after the last word.
One compare tree per bank is enough, because a packet's first compare comes at least 8 words after its first word.

Each byte of the window and of the history carries a valid bit.
The bits are cleared at ``pl_sop``, and bytes past ``pl_bytes`` in the last word are never valid, so no byte from outside the packet can complete a match.
Hash bytes past the end of the packet read as zero.

The table counts core cycles from the edge that accepts a packet's last word, with ``vd_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Edge
     - Level
     - Registered at this edge
   * - 0
     - top
     - Last word at the slice input
   * - 1
     - bank
     - Word in the window and its history lane
   * - 2
     - bank
     - Prefix hit lines
   * - 3
     - bank
     - Selected index and lane, and the hash once its bytes are present
   * - 4 to 8
     - bank
     - Drain shifts of the lane
   * - 9
     - bank
     - Last word at depth 8, suffix SRAM read
   * - 10
     - bank
     - Realigned compare and first reduction
   * - 11
     - bank
     - Match event and ``ev_done`` at the bank output
   * - 12
     - result
     - Event at the result partition's input
   * - 13
     - result
     - Rule table read
   * - 14
     - result
     - Class and offset filter
   * - 15
     - result
     - Hit list update and verdict assembly
   * - 16
     - result
     - Verdict register
   * - 17
     - top
     - Verdict transferred at ``vd_``

That leaves 3 of the 20 cycles that the specification allows.
A cycle held for an AXI-Lite access (see `Memories`_) adds one, which makes 18.
A new stage must be paid for by removing one from this table.

The verdict FIFO has 8 entries.
``rs_hold`` is registered in the result partition and crosses the die to ingress, so two more packets can start before ingress sees it.
It is therefore asserted when the verdicts held and the packets accepted without a verdict number 6, which keeps at most 8 outstanding and gives every accepted packet a place.
The rule as seen at the ports is in *Chinhoyi-PME ports and registers*, section Latency and throughput.

Throughput
----------

A 25GbE port carries 25 × 10\ :sup:`9` / 32 = 781.25 M payload words per second at most.
The shortest frame occupies 84 bytes on the wire with preamble and gap, so a port brings at most 25 × 10\ :sup:`9` / 672 = 37.2 M packets per second, and one idle cycle per packet costs 37.2 M cycles per second.
The AXI-Lite hold takes at most one cycle in 17, which is 58.8 M cycles per second.
Together these need 781.25 + 37.2 + 58.8 = 877 M cycles per second, within the 1,000 M that the core clock gives.

Packets of 8 words or more follow each other with no lost cycle.
A shorter packet can find both lanes busy and hold the input for up to 8 cycles, so back-to-back 4-word packets reach only about 667 Mwords/s.
A 25GbE port can't deliver them that fast, because a 4-word payload still takes at least 26.9 ns on the wire.
The rate of 781.25 Mwords/s is therefore stated, and measured by the testbench's workload, for packets of 16 words (64 bytes) or more.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Level
     - Use
     - Macro
     - Count
     - Ports
   * - bank
     - suffix table, 512 x 256 bits
     - ``fakeram_256x128``
     - 4 per bank, 16 in all
     - single port
   * - result
     - rule table, 256 x 128 bits per bank
     - ``fakeram_256x128``
     - 4
     - single port
   * - result
     - pattern counters, 128 x 64 bits
     - ``fakeregfile_128x64``
     - 8, two per bank
     - one read, one write

Each macro is used through a wrapper (``pme_sram_256x128``, ``pme_sram_128x64_2p``) with the project's own simulation model, since the platform's register file model has the wrong ports.
The platform's views are typical only, and all SRAM timing and power figures in this plan are therefore estimates.
Because the macros have no write mask, entries wider than 32 bits are written from a staging register and read into a capture register.
Suffix and rule entries carry a valid bit, so that an entry can be withdrawn under traffic.

A lookup has priority over an AXI-Lite access to the same SRAM.
When an access has waited 16 cycles, ingress takes ``pl_ready`` low for one cycle and all banks hold both lanes for that cycle (``bc_hold``), which frees all lookup ports within the next 12 cycles.
An access therefore waits about 28 core cycles at most, and the input loses at most one cycle in 17.
Counter accesses take a slot of their own in the read-modify-write pipeline, so forwarding orders them against increments.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Period
     - Use and relation
   * - ``core_clk``
     - 1.000 ns
     - Partitions and the datapath of the top
   * - ``axi_clk``
     - 2.000 ns
     - AXI4-Lite. Divided from ``core_clk`` outside the slice and declared as generated from it, so the bridge's paths between the two are timed as single-cycle paths with no synchronizer
   * - ``pb_clk``
     - 0.909 ns
     - Pass-through bus only, asynchronous to both other clocks

Each clock has its own active-low reset, which is asserted and released through a synchronizer of two plain scan flops and then used as a synchronous reset.
ASAP7 has no scan flop with an asynchronous reset, and an asynchronous assertion would let a port accept a word in the cycle its logic is cleared.
The second flop takes the domain's ready and valid outputs low, and the flops behind it reset the logic, so no port accepts a transfer at an edge at which the logic behind it is reset.
For ``axi_clk`` and ``pb_clk`` that is one flop.
For ``core_clk`` the logic enters reset one cycle after the third flop falls and leaves it when the third flop rises, so that the AXI4-Lite readies, registered in ``axi_clk``, are low first.
The ports are gated from the second flop, not the first, because the first may be metastable and must feed nothing but the second (the sign-off crossing check failed the first design, which gated the ports from the first flop).
The partitions take ``core_clk`` and the synchronized core reset only.

Some resets have more than one synchronizer, because one register could not reach all of its loads in time.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Synchronizer
     - Placement and loads
   * - ``core_rst_n``
     - ``u_core_reset``
     - By the reset pin in the north strip. Ingress, the bridge and both partitions
   * - ``core_rst_n``
     - ``u_verdict_reset``
     - Beside the verdict pins in the south strip. Gates ``vd_valid`` and ``vd_ready``, because the gate from ``u_core_reset`` crossed 265 um of wire and missed by 52 ps (run 04)
   * - ``axi_rst_n``
     - ``u_axi_reset``
     - AXI slave in the north strip
   * - ``pb_rst_n``
     - ``u_pass_west.u_reset``, ``u_pass_east.u_reset``
     - One in the middle of each edge strip, clearing the stage beside it, because one register for both stages, 390 um apart, missed ``pb_clk`` by 541 ps (run 02)

The release of ``u_verdict_reset`` can differ from that of ``u_core_reset`` by one cycle.
The verdict FIFO is held in reset by ``u_core_reset``, so a verdict still never leaves while the core is in reset.

SRAMs are never cleared by a reset.
Prefix masks reset to zero, which turns all prefixes off, and software must write tables before it sets masks.
The reset reaches registers behind clock gates because it is part of each gate's enable.

The modes are ``func`` and ``shift``.
In ``shift``, ``scan_mode`` and ``scan_en`` are 1 and all clocks run at 10 ns.
Clock gates are ASAP7 ``ICG`` cells behind ``pme_clock_gate``, with ``SE`` on ``scan_en``.
A gate must drive its load without a buffer.
A 32-flop prefix word needs ``ICGx4``, because ``ICGx1`` gives about 245 ps of clock transition at SS against the 100 ps limit.

Scan
----

Scan uses muxed scan flops in 24 chains, and no chain crosses a clock.
*Chinhoyi-PME ports and registers* gives the chain numbering.
Chains are stitched by location after the first global placement, and no chain ends on a synchronizer's first stage.
The lengths below are from the stitched placement (run 05).

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 20 40

   * - Level
     - Chains
     - Clock
     - Flops a chain
     - Content
   * - each bank
     - 4
     - ``core_clk``
     - 1,465, 1,465, 1,465, 1,466
     - 5,861 flops, of which 56 × 64 = 3,584 are prefix registers
   * - result
     - 4
     - ``core_clk``
     - 1,044, 1,044, 1,044, 1,045
     - 4,177 flops
   * - top
     - 2
     - ``core_clk``
     - 107, 108
     - Ingress, bridge, verdict port and both core reset synchronizers
   * - top
     - 1
     - ``axi_clk``
     - 136
     - AXI slave and its reset synchronizer
   * - top
     - 1
     - ``pb_clk``
     - 1,060
     - Both pass-through stages and their synchronizers, 2 × 528 + 2 × 2

Each chain is balanced to within one flop of the others on its level and clock.
The ``pb_clk`` chain can't be split, since that clock has one chain.
A load takes the longest chain's length times 10 ns, which is 14.7 us for a bank's chain of 1,466 flops.

Floorplan
---------

Sizes
~~~~~

The outlines are derived from the synthesized cell area, with every flop counted as its scan twin.
That area is 4,442.9 um² for a bank and 2,715.4 um² for the result partition.
The flow repeats these steps whenever it draws a floorplan, so when the cell area changes you can check the new outline against them.

``fakeram_256x128`` is 16.72 x 84.0 um and ``fakeregfile_128x64`` is 8.36 x 33.6 um in the kit's LEF, with all signal pins on the west edge, on M4.
Every macro keeps a 2 um halo, which the router needs to reach the pins and which holds the tap cells.
A partition's core width is a whole multiple of 0.216 um (4 sites), and its height a whole multiple of 2.16 um (8 rows).
A partition's die is its core with a 2.16 um margin on each side.

A bank's core width is set by its two SRAM columns and a 28 um logic column, 2 × 16.72 + 28 = 61.44 um, rounded up to 61.56 um.
The logic column is then 61.56 − 2 × 16.72 = 28.12 um between the SRAM pin edges.
Each SRAM column is 16.72 x 170.16 um with the macro pitch between its SRAMs, or 18.72 x 172.16 = 3,222.8 um² with its halo, so 6,445.7 um² for both.
At 50%, the cells need 2 × 4,442.9 = 8,885.8 um².
The height is (8,885.8 + 6,445.7) / 61.56 = 249.05 um, rounded up to 250.56 um.
The core of 61.56 x 250.56 = 15,424.5 um² has 8,978.8 um² outside the SRAMs and their halos, which gives 4,442.9 / 8,978.8 = 49.5%.
The north end above the SRAM columns is about 78 um tall, and holds the prefix array.

The result partition stands its rule tables as a bank stands its SRAMs, and its eight register files in two rows at the north end.
Its height is set by its macros rather than by its cells.
The rule tables take 2 × 84.0 + 2.16 = 170.16 um, a junction of 5 × 2.16 = 10.8 um lies between them and the register files, and the two rows of register files take 2 × 33.6 + 2.16 = 69.36 um.
With at least 2 um for the north pins, the core must be at least 252.32 um tall, rounded up to 252.72 um.
At 54% the cells need 2,715.4 / 0.54 = 5,028.5 um².
The rule table columns with their halos take 2 × 18.72 × 172.16 = 6,445.7 um², and the two rows of register files 41.44 × 73.36 = 3,040.1 um², four register files and four halos wide and two rows and two halos tall.
The width is (5,028.5 + 9,485.8) / 252.72 = 57.43 um, rounded up to 57.456 um, which leaves a logic column of 24.02 um between the rule tables.
The core of 57.456 x 252.72 = 14,520.3 um² has 5,034.6 um² outside the macros and their halos, which gives 2,715.4 / 5,034.6 = 53.9%, and the die of 61.776 x 257.04 um has 15,879 um².

Utilization is standard-cell area over the core area less macros and their halos.
Halos that overlap, as between stacked macros, are subtracted once, and only within the core.
Routed figures count tap, buffer, repair and clock cells but not fill, and come from the floorplan and scan target check on the routed DEF.
The table gives the outlines of the routed levels of run 18.

.. list-table::
   :header-rows: 1
   :widths: 14 13 13 12 14 18 16

   * - Level
     - Cells, synthesized
     - Cells, routed
     - Cell area routed, um²
     - Utilization, floorplan to routed
     - Core, um
     - Die, um
   * - ``pme_bank``
     - 25,962
     - 31,862
     - 5,048.9
     - 49.5% to 57.1%
     - 61.56 x 250.56
     - 65.88 x 254.88
   * - ``pme_result``
     - 15,175
     - 20,859
     - 3,224.6
     - 53.9% to 65.5%
     - 57.46 x 252.72
     - 61.78 x 257.04
   * - ``pme_top``
     - 4,000
     - 16,105
     - 2,145.3
     - 10.7% routed
     - 391.12 x 280.80
     - 393.29 x 282.96

The specification estimated 28,000 cells for a bank, 18,000 for the result partition and 8,000 for the top's own logic.
With four banks the slice has 4 × 31,862 + 20,859 + 16,105 = 164,412 routed cells, fill aside, against the estimated 138,000.

The die holds the five partitions in one row, with channels between them and strips along its edges.
Partitions start on the 0.048 um track pitch, so that the pins of the mirrored banks stay on tracks.
This makes each channel 11.976 um wide, within the 12 um that the specification allows, except the one east of the result partition, which is 12.0 um because the partition is 61.776 um wide.
The west and east strips are 10.03 um wide and the south strip 12.0 um.
The die height is rounded up to whole multiples of 2.16 um, which makes the north strip 13.92 um.
The die is 2 × 10.032 + 4 × 65.88 + 61.776 + 3 × 11.976 + 12.0 = 393.29 um wide and 12.0 + 257.04 + 13.92 = 282.96 um tall, 111,285 um², a ratio of 1.39.

The core of the top is 391.12 x 280.80 = 109,826.5 um², of which 23,557.9 um² lie outside the partitions and their 1 um halos.
The top's 2,145.3 um² of routed cells give it 10.7% utilization (run 18), so the top is limited by wiring rather than by cell area.
Placement adds port buffers for 1,416 pins and 2,112 bus repeaters to the 4,000 synthesized cells.

Arrangement
~~~~~~~~~~~

From west to east the partitions are ``u_bank0``, ``u_bank1``, ``u_result``, ``u_bank2`` and ``u_bank3``.
The east banks are mirrored (MY), so the event pins of all four banks face the result partition.
The north strip holds ingress and the AXI slave, the south strip the verdict path and the scan pins, and the west and east strips the two pass-through stages.

Pins follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - slice north
     - ``pl_*``, ``axi_*``, ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``
   * - slice south
     - ``vd_*``, ``scan_*``
   * - slice west
     - ``pbi_data``, ``pb_clk``, ``pb_rst_n``
   * - slice east
     - ``pbo_data``
   * - bank north
     - ``bc_*``, ``rb_*``, clock and reset
   * - bank, side facing ``u_result``
     - ``ev_*``, in the north end above the SRAM column
   * - bank south
     - ``scan_*``, within the logic column
   * - result north
     - ``pk_*``, ``rb_*``, ``rs_hold``, clock and reset
   * - result west
     - ``ev0_*`` and ``ev1_*``, in the junction between the rule tables and the register files, facing ``u_bank1``
   * - result east
     - ``ev2_*`` and ``ev3_*``, in the junction between the rule tables and the register files, facing ``u_bank2``
   * - result south
     - ``vd_*`` and ``scan_*``, within the logic column and next to the slice's verdict pins

Each bit of ``pbi_data`` and ``pbo_data`` stands at the same height on both edges, at a pitch of 0.48 um, so that the bus crosses the die straight.

In a bank, the four SRAMs stand at the south end in two columns of two.
The west column is mirrored so that the pin edges of both columns face the logic column, where the realign and compare tree sits.
The prefix registers, prefix array and encoder fill the north end beside the broadcast pins.
The prefix array alone needs about 2,900 um² of cells at 56 prefixes, which is 60% of the 61.56 × 78.40 = 4,826 um² north end.
With the prefix registers and the encoder the north end would be overfull, so its placement density is capped at 60% and the upper part of the logic column takes the overflow.

The result partition places its rule tables as a bank places its SRAMs, with the rule lookup, hit list, verdict assembly and verdict FIFO in the 24.02 um column between them.
Its eight register files stand in two rows of four at the north end, 10.8 um above the rule tables.
In each row the outer register files are flush with the partition's west and east edges, and a back-to-back pair stands in the middle.
Each register file faces a channel of counter logic between them, 11.99 um wide in the west and 12.03 um in the east, so two pin edges face each channel.
Banks 0 and 1 have their counters in the west channel and banks 2 and 3 in the east one, on the side of their event pins.
The event pins stand on the west and east edges of the junction, between 174.32 and 181.12 um, at the height of the banks' event pins.
Above the register files a strip of 2.4 um holds the north pins, whose wires reach the logic on M5 over the register files.

The junction is what lets the partition start at 54%.
With the register files one macro pitch above the rule tables, the logic column met the back-to-back pair in its middle and reached the two channels only through necks about 2 um wide, and global routing failed there (run 13).
With the junction, the crowded areas of the global route lie in the logic column beside the gap between the stacked rule tables, from about 80 to 110 um, where the write data shared by the four rule tables and the read data of the upper two meet.
That area is the first to check when the partition is routed.

Routing layers
~~~~~~~~~~~~~~

The partitions route on M1 to M5.
The top routes on M1 to M7 and reaches over the partitions on M6 and M7 only.
The pass-through bus runs on M6 across the partitions.
Each pass-through flop stands in the row of its pin, and each bit has one ``BUFx12f`` repeater in each of the four channels, 2,112 in all, so that the bus crosses the die in five segments of about 80 um.
Without them, the bus between the stages was 395 um long and timing repair buffered it with weak cells (run 04).
The bus shares M6, M7 and the channels with the broadcast and the event buses.
Over a partition, M6 has 252.72 / 0.064 = 3,948 tracks, and the pass-through bus and the 56 event bits that cross ``u_bank1`` or ``u_bank2`` need 584 of them, or 15%.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - along the rows
     - Cell rails in the partitions and in the top's strips and channels
   * - M5
     - vertical
     - Partition straps, which are also the partitions' supply pins
   * - M6
     - horizontal
     - Top straps across the partitions, joined to their M5 straps, 0.544 um wide at a 5.4 um pitch
   * - M7
     - vertical
     - Top straps over the whole die, 0.544 um wide at a 2.7 um pitch, which are the slice's supply pins

The chip feeds the slice's M7 straps from its own M8 straps at a 40 um pitch, and those crossings are the feed points for static IR drop.
Because the drops of the two levels add, the 2% per rail is split into 0.8% inside a partition and 1.2% in the top's grid.
At the typical corner's 0.70 V, that is 5.6 mV and 8.4 mV of the 14 mV.

The result partition sets the top's grid.
It draws 62.9 mW in the sign-off's power analysis, 44 mW of it in its eight register files at its north end, on an outline the size of a bank's 18.7 mW.
With M6 at 10.8 um and M7 at 21.6 um, the whole slice dropped 5.7% on VDD at those register files, and the M7 segments between the feed points carried most of it.
M7 at 2.7 um and 0.64 um wide and M6 at 5.4 um and 0.544 um wide bring that to 1.40% on each rail for the whole slice (runs 17 and 18).
Solved again with the partitions' layers below their M5 pins made ideal, the top's grid takes 1.16% on VDD and 1.17% on VSS from the feed points to ``u_result``'s pins, within its 1.2%, and the partition's own share is 0.25% (run 18). With 0.544 um M7 straps, the top's grid took 1.24% on run 12's layout (run 17).
``make flat-ir`` gives these figures, with every partition's cells, macros and grid flattened into the top, because the sign-off's check of the top takes each partition's power at one point.

The specification assumes 2.0 mW for each ``fakeram_256x128`` and 0.9 mW for each ``fakeregfile_128x64``.
That is 20 × 2.0 + 8 × 0.9 = 47.2 mW for the slice, 8.0 mW in a bank and 15.2 mW in the result partition.
The kit's Liberty views already give more whenever the macro clock runs (about 2.8 mW and 5.4 mW at 1 GHz, 99 mW in all), and sign-off uses them.
No macro power is therefore added in the limits, and the static IR figures err on the safe side.
The macro clocks are not gated, because gating them by the access enable would take the analysed power below the assumed one (a suffix SRAM is read in half the cycles at most, 1.4 mW).
``make macro-power`` reads each macro's power from the partitions' sign-off power analysis and fails if one is below the assumed figure.

Budgets
-------

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - A0
     - B0
   * - setup uncertainty
     - 3% of each period (30, 60 and 27.3 ps, 300 ps in shift)
     - same
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - max transition, data
     - 180 ps
     - 120 ps
   * - max transition, clock
     - 100 ps
     - 100 ps
   * - OCV derate
     - 5% early and late, 10% on macros with typical views only
     - same
   * - slice port budgets in ``func``
     - ``pl_*`` 400 ps, ``vd_*`` 450 ps, ``axi_*`` 1,000 ps, ``pbi_*`` 500 ps in, ``pbo_*`` 450 ps out
     - same
   * - slice port budgets in ``shift``
     - 3.0 ns in and out
     - same
   * - SLVT cells
     - at most 32%
     - same
   * - hold buffers, share of cell area
     - under 10% per partition, under 8% in the top
     - same

A port's budget applies to every signal of its interface in both directions.
Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.
Setup is met at SS (0.63 V, 100 C), and hold at SS and FF.
SLVT cells are barred at the top, because its bus repeaters took them to 34.7% of its cells (run 05).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each signal that crosses a partition edge is registered on both sides, the event bus from bank to result partition included.
Each side of a budget is therefore a register, a few gates and a wire.
Budgets count from the mean clock arrival at the registers, as sign-off measures them, so clock insertion delay takes nothing from them.
A path's shares add up to the 1,000 ps period less the 30 ps setup uncertainty, which leaves 970 ps.
The delay in the table is the partition's input or output delay, which is the time spent outside the partition.
All minimum input and output delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 30 16 14 14

   * - Path
     - Partition pins
     - Delay outside the partition, ps
     - Partition share, ps
     - Top share, ps
   * - top register to partition register
     - bank ``bc_*`` and ``rb_*`` inputs, result ``pk_*`` and ``rb_*`` inputs
     - 550
     - 420
     - 550
   * - partition register to bridge register
     - ``rb_rdata``, ``rb_ack`` outputs of both partitions
     - 500
     - 470
     - 500
   * - bank register to result register
     - bank ``ev_*`` outputs, result ``ev0_*`` to ``ev3_*`` inputs
     - 500 at each end
     - 470 at each end
     - 30 of wire
   * - result register to slice port
     - ``vd_valid`` and ``vd_data`` outputs, ``vd_ready`` input
     - 500
     - 470
     - 50, and 450 outside the slice
   * - result register to ingress register
     - ``rs_hold`` output
     - 500
     - 470
     - 500
   * - synchronized reset
     - ``core_rst_n`` input
     - 400
     - 570
     - 400
   * - scan data in ``func``
     - ``scan_in``, ``scan_out``
     - 500
     - 470
     - 300, and 200 outside the slice

The broadcast, the descriptor and the register bus each leave one top register in the north strip and cross up to 200 um of the die, the broadcast to all four banks, so the top keeps 550 ps and the partition registers them within the 420 ps left.
The top also gets the larger share because its registers and a partition's share the clock tree only down to the partition's clock pin, so the 5% derate on about 300 ps of unshared clock path on each side costs about 30 ps of each boundary path.
Read data go back to the bridge in the north strip on almost the same terms, with 470 ps for the partition and 500 ps for the top.
Events leave a bank's output register for the result partition's input register, at most one bank and two channels away.
Each end gets 470 ps, and the 30 ps for the wire between them is counted in both ends' delays.
The verdict leaves the head register of the verdict FIFO for the slice's ``vd_`` pins, which lie in the south strip beside the partition's south edge.
The top adds only its reset gate there, ahead of the 450 ps outside the slice, and ``vd_ready`` comes back the same way.
``rs_hold`` crosses the die to ingress in the north strip and gets the top's 500 ps.
The synchronized reset reaches every register of a partition, so the partition keeps 570 ps for its buffer tree.
Scan data pass straight between a slice port and the partition, and the top's scan ports have 200 ps outside the slice in ``func``.
In ``shift`` every port of every level gets 3,000 ps, which is 30% of the 10 ns period.

Each partition thus meets hold on its own, and the top covers the clock skew at the boundary.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Each partition's clock insertion delay is a design figure, recorded with its timing views.
The target is 250 ps at SS for both partitions, which is about 130 ps at FF.
The two partitions must lie within 20 ps of each other, so that the event path sees no skew between them, and neither more than 20 ps above the target, which bounds the on-chip variation on the tree.
A tree below the target takes nothing from any budget, because the top's tree is balanced to the routed partitions' figures.
The result partition's tree is smaller than a bank's and is built up to the bank's figure.
``make clock-targets`` reads both figures from the routed partitions and judges them.

A trial tree, recorded with the partition views of run 05, gives these figures (ps).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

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

At SS the result partition's trial tree is 2.2 ps above the target and the bank's is 25.5 ps above it, outside the 20 ps, so the two differ by 23.3 ps.
At FF both are slower than planned, by 35.4 ps in the bank and 43.0 ps in the result partition, and the two differ by 7.6 ps in the other direction.
These figures come before the real clock trees.
The routed partitions of runs 17 and 18 give 222.5 ps (bank) and 234.3 ps (result) at SS and 135.1 ps and 145.7 ps at FF, 11.8 ps apart at SS, and these set the top's boundary registers.

The top's tree brings ``core_clk`` from its north-edge pin to the five partition clock pins with equal arrival.
It clocks the top's ``core_clk`` registers, the boundary registers among them, at the partitions' mean register arrival, which is 250 ps after the partition pins at the target.
Broadcast, register bus, packet descriptor and verdict paths therefore time like ordinary register paths.
The boundary registers are kept within 30 ps of the partitions' mean register arrival at every corner.
The top takes each partition's insertion delay from the views of the routed partition, because an earlier abstract's clock latency differs from the routed one.
Boundary hold is checked in flat timing at FF.

Hold margins and the B0 ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

B0 starts from each routed A0 database with the floorplan, macros, grid, clock tree and scan order frozen.
It may add or resize at most 4% of the instances and move at most 2%, and setup must still be met at 1.0 GHz.
The allowances are counted on the routed A0 instances.
Until then the placed cell counts of run 05 give these figures.

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 14 32

   * - Level
     - Placed cells (run 05)
     - Added or resized, 4%
     - Moved, 2%
     - Pins repaired to B0 hold in A0
   * - each bank
     - 30,394
     - 1,215
     - 607
     - 4 × 138 macro inputs and 88 partition inputs, 640 in all
   * - result
     - 18,920
     - 756
     - 378
     - 4 × 138 + 8 × 80 = 1,192 macro inputs and 192 partition inputs, 1,384 in all
   * - top
     - 16,169
     - 646
     - 323
     - none

A staging flop driving a ``fakeram_256x128`` data input at FF arrives about 56 ps after the clock, against 50 ps of hold and B0's 10 ps of uncertainty.
Each such pin would need a buffer in B0, and the result partition alone has more of them than its whole allowance.
A macro input here is a data, address or enable pin, 128 + 8 + 2 = 138 on a ``fakeram_256x128`` and 64 + 2 × 7 + 2 = 80 on a ``fakeregfile_128x64``.
A0 therefore repairs hold at all macro inputs and partition inputs with B0's 10 ps.
A0 repairs data transition to about 140 ps, so that a net between 120 and 140 ps needs only one resize in B0.
A0 also keeps whitespace beside the densest pipelines, the prefix array and the compare tree, for B0's buffers.
In run 18 the ECO round added or resized 297 cells of the bank's 31,862 (0.93%) and moved none, 72 of the result partition's 20,859 (0.35%) and moved 3, and 277 of the top's 16,105 (1.72%) and moved none.
The top's hold repair takes the platform's delay cells (HB1xp67 to HB4xp67), which the flow bars from every other step, because they give more delay for their area than buffers.
The top then holds 4.27% of its cell area in hold cells in A0 and 4.98% in B0 (run 18), where buffers alone gave 7.32% and 8.43% (run 17).
Because A0 had already repaired the macro and partition inputs to B0's 10 ps, the bank's new hold buffers went to scan inputs, mostly on the prefix registers, and the resized cells were mostly A0's hold buffers at SRAM inputs, swapped to faster cells for the 120 ps transition (run 16).

Cell ceilings
~~~~~~~~~~~~~

The cell ceilings in the limits are twice the estimates, 2 × 28,000 = 56,000 for a bank, 2 × 18,000 = 36,000 for the result partition and 2 × 8,000 = 16,000 for the top's own cells.
They apply to the synthesized netlists, which stay well below them (see `Sizes`_).
Note that the placed top exceeds 16,000 cells, because placement adds the port buffers and the bus repeaters.

Spare cells
-----------

From revision D0 on, every level carries spare cells in its base layers, so that a later functional fix can be made in metal alone.
The spares are placed and routed before any change is known, and their count and places follow each level's own logic.

A spare group is made of the cells that a small state machine needs.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Connection in the base
   * - Scan flip-flop of the design's own type
     - 1
     - Data input on the tie cell, clock pin a sink of its domain's tree, stitched into its domain's scan chain
   * - NAND2, NOR2
     - 2 each
     - Every input on the tie cell, output open
   * - AND2, OR2, AOI21, OAI21
     - 1 each
     - As above
   * - AO22
     - 1
     - As above; it stands in for a 2:1 mux, which the library lacks
   * - Inverter
     - 2
     - As above
   * - Buffer of drive 4
     - 1
     - As above; it drives a long changed net
   * - TIELO
     - 1
     - Holds every input of the group

Each kind takes the master that the level's netlist uses most, among the cells that synthesis may use, so a group is 14 cells.
The flip-flop holds a constant and feeds only its chain, so a netlist with spares stays equivalent to its RTL, and the chain order and scan shift already include it.

The groups are added after global placement, when the logic has its places, and before the scan chains are stitched.
A partition gets about 2% of its cells after global placement in groups, spread by the logic density of its standard-cell area.
Every 28.3 um bin that holds logic gets one group, the rest of the share goes to the bins by their cell count, and a group goes on the cell nearest the centre of its share of the bin's cells, so that it lands in standard-cell area.
Groups are then added at the farthest cell until every standard cell has a group within 20 um.
The top's spares are sized by the same 20 um rule alone, over the logic that a fix can reach: ingress, the AXI4-Lite slave and bridge, the verdict path, and the clocking and reset logic.
At least four groups lie within 20 um of the slave and the bridge, where C0's change fell.
A group's flop takes the clock of the flop nearest it, and a group is added wherever a flop outside the pass-through strips has no spare flop of its own clock within 20 um, since a fix that adds state needs a flop on the clock of the logic it changes.
The pass-through stages in the 10 um side strips have nothing to change, so each strip gets a token share of two groups.
The gates and tie cells are marked so that repair neither removes nor resizes them, while the flip-flops stay free for the clock tree builder.

Spares are ordinary cells for everything else.
They count in the cell counts, in hold and transition repair of the nets they sit on, in the scan shift and in utilization.
The floorplan reserves the area of 2% of the synthesized cells in groups, so a bank still starts at 50% and the result partition at 54% of its own cell area with its spares.
A partition keeps D0's height, because the die's height less the two 12 um strips allows at most 258.96 um and D0's bank is already 257.04 um tall, so a bank widens its logic column and the result partition its core.
The top keeps C0's outline, ports, pins and pin order, and its channels, at most 12 um, give the row the extra width.

A change uses the spares within reach of the logic it alters and moves each used input from its tie net to the new net.
A net too long for its driver takes a spare buffer or a stronger spare gate, since no cell may be added.

Verification
------------

The testbench drives the top and tests the partitions where they stand.
Its workload sends back-to-back packets of 16 to 375 words (64 to 1,500 payload bytes) with ``pl_valid`` and ``vd_ready`` held high, so that the slice alone sets the rate.
It prints ``FIGURE throughput_mwps``, the accepted words per microsecond at the 1.0 ns period, which must be at least 781.25.
It also prints ``FIGURE verdict_latency_cycles``, the largest latency of the run, which must be at most 20.
The other runs and the findings that they cover are listed in *Chinhoyi-PME design review*.

RTL status
----------

The RTL is frozen at commit 6f63a59.
Every unit is written at full size with ``NUM_PREFIXES`` at 56, and every level of A0 and B0 has been routed and taken through the whole sign-off from a clean checkout (run 18, release 1.0).
The last RTL change drops a prefix's pending matches when its mask is written (design review R17); the one before it (commit 2e097e5) gates the ports from each reset synchronizer's second flop and resets the logic from a third, because the sign-off crossing check failed the first flop's fan-out.
Every later change needs a reason from a report, a review or a failing test.
