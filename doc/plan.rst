Chinhoyi-PME plan
=================

Chinhoyi-PME is the payload signature matcher for one 25GbE port of a 400G network security processor, which has 16 such slices.
The slice takes a packet's payload as a stream of 32-bit words, looks at each byte position for any of up to 1,536 programmable signatures, and returns one 128-bit verdict for each packet.
It is built in ASAP7 for a 1.0 GHz core clock, with about 138,000 placed cells and 28 SRAMs.
A0 is the first revision, and B0 is A0 after an ECO to tighter hold and transition rules.

This plan is the specification of the slice, with its floorplan and clocking.
You find the ports, registers and access rules in *Chinhoyi-PME ports and registers*, and this plan does not repeat them.

Matching scheme
---------------

A signature is a 4-byte prefix, which may be masked bit by bit, followed by a tail of up to 30 bytes.
The slice divides the search as *Deep Packet Filter Design for Reconfigurable Devices* does in Section 3.2 (Using Embedded Memories).
Logic finds the prefix at all four alignments of the input word, and the index of the prefix reads the rest of the pattern from memory for one wide compare against the realigned payload that follows.

Three things differ from that paper.
The prefixes are held in registers and the tails in SRAM, so software can change the whole set at any time.
The paper keeps to one prefix detection per cycle by partitioning the signature set (Section 3.2.1, Pattern Partition), whereas each bank here has a priority encoder that picks one match per word, in the manner of the paper's hardwired priority index encoder (Section 2.2, Signature Index).
And three hash bits of the two bytes after the prefix select one of eight tail entries, so up to eight signatures share one prefix.

Each of the four banks holds ``NUM_PREFIXES`` prefixes, so the slice holds 4 × ``NUM_PREFIXES`` × 8 signatures, which is 1,536 at the planned 48.
``NUM_PREFIXES`` sets both the size and the capacity of a bank.
Any value from 32 (1,024 signatures) to 56 (1,792) is accepted, and the suffix address has room for 64.
It is fixed once, after the first synthesis, at the value that brings a bank nearest 28,000 cells.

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
     - Two ``pb_clk`` register stages from ``pbi_data`` to ``pbo_data``, the first at the west edge and the second at the east edge
   * - top
     - clocking, resets and scan
     - One reset synchronizer per clock, scan ports, clock gate wrappers
   * - bank
     - window
     - Seven-byte window (the current word and the three bytes before it) and two history lanes
   * - bank
     - prefix registers
     - ``NUM_PREFIXES`` value and mask words, each word behind its own clock gate
   * - bank
     - prefix array
     - Masked 32-bit compares of each prefix at four alignments (192 at 48 prefixes)
   * - bank
     - priority encoder
     - Hit lines to one index (prefix number and lane) per word
   * - bank
     - suffix lookup
     - Hash of the next two bytes, address ``{prefix[5:0], hash[2:0]}``, four SRAMs used as 512 x 256 bits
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

Throughput
----------

A 25GbE port carries 25 × 10\ :sup:`9` / 32 = 781.25 M payload words per second at most.
The shortest frame occupies 84 bytes on the wire with preamble and gap, so a port brings at most 25 × 10\ :sup:`9` / 672 = 37.2 M packets per second, and one idle cycle per packet costs 37.2 M cycles per second.
The AXI-Lite hold takes at most one cycle in 17, which is 58.8 M cycles per second.
Together these need 781.25 + 37.2 + 58.8 = 877 M cycles per second, within the 1,000 M that the core clock gives.

Packets of 9 words or more follow each other with no lost cycle.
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

Each clock has its own active-low reset, which is asserted and released through two plain scan flops and then used as a synchronous reset.
ASAP7 has no scan flop with an asynchronous reset, and an asynchronous assertion would let a port accept a word in the cycle its logic is cleared.
The first stage takes the domain's ready and valid outputs low and the second resets the logic, so no port accepts a transfer while the logic behind it is in reset.
The partitions take ``core_clk`` and the synchronized core reset only.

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

.. list-table::
   :header-rows: 1
   :widths: 20 10 16 54

   * - Level
     - Chains
     - Clock
     - Length
   * - each bank
     - 4
     - ``core_clk``
     - Balanced to within one flop, and at least 48 × 64 / 4 = 768 flops a chain from the prefix registers alone
   * - result
     - 4
     - ``core_clk``
     - Balanced to within one flop
   * - top
     - 2
     - ``core_clk``
     - Balanced to within one flop
   * - top
     - 1
     - ``axi_clk``
     - AXI slave and its reset synchronizer
   * - top
     - 1
     - ``pb_clk``
     - Both pass-through stages and the reset synchronizer, 2 × 528 + 2 = 1,058 flops

Chains are stitched by location after the first global placement.
No chain ends on a synchronizer's first stage.
A load takes the longest chain's length times 10 ns, which is 10.6 us for the ``pb_clk`` chain.
Chain lengths from the first scan insertion are in runs/.

Floorplan
---------

Sizes
~~~~~

The outlines below are estimates from the planned cell counts and are recomputed from the first synthesis.
Cell counts from the first synthesis are in runs/.

Cell area is estimated at 0.16 um² per placed cell.
A scan flop (``SDFHx1``) is 0.36 um², the other cells average about 0.11 um², and flops are about a fifth of the cells, so 0.2 × 0.36 + 0.8 × 0.11 = 0.16.
Utilization is standard-cell area over the core area less macros and their halos.
Each SRAM column keeps a 2 um halo on its inner and north sides.
The register files keep none, so that the counter logic and its hold buffers can sit right at their pins.
``fakeram_256x128`` is 16.72 x 84.0 um and ``fakeregfile_128x64`` is 8.36 x 33.6 um in the kit's LEF, with all signal pins on the west edge, on M4.
Outlines are whole rows of 0.27 um and whole sites of 0.054 um.
When the first synthesis gives real counts, you recompute these figures by the same steps.

A bank has 28,000 × 0.16 = 4,480 um² of cells, which at 50% need 8,960 um².
Its SRAMs stand in two columns of two, each column 16.72 x 168.0 um, or 18.72 x 170.0 = 3,182 um² with its halo, so 6,365 um² for both.
The core is then 8,960 + 6,365 = 15,325 um².
The height is set to 888 rows (239.76 um), so that the north end above the SRAM columns (239.76 − 170.0 = 69.76 um) can hold the prefix array.
The width is 15,325 / 239.76 = 63.92 um, rounded to 1,184 sites (63.94 um), which gives 49.97%.
The logic column between the SRAM halos is 63.94 − 2 × 18.72 = 26.50 um wide.

The result partition has 18,000 × 0.16 = 2,880 um² of cells, which at 54% need 5,333 um².
Its rule tables take the same 6,365 um² as a bank's SRAMs, and its register files 8 × 8.36 × 33.6 = 2,247 um².
The core is 5,333 + 6,365 + 2,247 = 13,945 um², or 58.16 um wide at the bank's height, rounded to 1,080 sites (58.32 um), which gives 53.6%.

The die holds the five partitions in one row, 12 um channels between them, 12 um strips along the north and south edges and 10 um strips along the west and east edges.
Its width is 2 × 9.99 + 4 × 63.94 + 58.32 + 4 × 11.99 = 382.0 um, and its height 2 × 11.88 + 239.76 = 263.5 um, a ratio of 1.45.
The top's own 8,000 × 0.16 = 1,280 um² of cells sit in about 25,000 um² of strips and channels, so the top is limited by wiring rather than by cell area.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 18 14 20

   * - Level
     - Cells (estimate)
     - Cell area, um²
     - Macros and halos, um²
     - Utilization
     - Outline, um
   * - ``pme_bank``
     - 28,000
     - 4,480
     - 6,365
     - 50.0%
     - 63.94 x 239.76
   * - ``pme_result``
     - 18,000
     - 2,880
     - 8,612
     - 53.6%
     - 58.32 x 239.76
   * - ``pme_top`` (die)
     - 8,000 own
     - 1,280
     - none of its own
     - about 5%
     - 382.0 x 263.5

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
     - ``pk_*``, ``rb_*``, ``rs_hold``, clock and reset, with ``ev0_*`` and ``ev1_*`` above the west counter gaps and ``ev2_*`` and ``ev3_*`` above the east ones
   * - result south
     - ``vd_*`` and ``scan_*``, within the logic column and next to the slice's verdict pins

In a bank, the four SRAMs stand at the south end in two columns of two.
The west column is mirrored so that the pin edges of both columns face the logic column, where the realign and compare tree sits.
The prefix registers, prefix array and encoder fill the north end beside the broadcast pins.
The prefix array alone needs about 2,500 um² at 48 prefixes, which is 56% of the 63.94 × 69.76 = 4,460 um² north end, and about 2,900 um² at 56 prefixes.
Placement density is therefore capped in the north end, and the upper part of the logic column takes the overflow.

The result partition places its rule tables as a bank places its SRAMs, with the rule lookup, hit list, verdict assembly and verdict FIFO in the 20.88 um column between them.
Its eight register files fill the north end in two rows.
Each row holds two facing pairs, and the two register files of one bank face a gap of (58.32 − 4 × 8.36) / 2 = 12.44 um that holds that bank's counter pipeline.
The rows are 2 × 33.6 = 67.2 um tall, which leaves a band of 4.56 um above the rule tables for wiring between the gaps and the column.
The result partition's west and east edges are covered by macros, which is why its event pins are on its north edge.
Signals from the north edge reach the column on M5, which the macros leave free.

Routing layers
~~~~~~~~~~~~~~

The partitions route on M1 to M5.
The top routes on M1 to M7 and reaches over the partitions on M6 and M7 only.
The pass-through bus runs on M6 across the partitions, with repeaters in the channels.
It shares M6, M7 and the channels with the broadcast and the event buses.
Over a partition, M6 has 239.76 / 0.064 = 3,746 tracks, and the pass-through bus and the 56 event bits that cross ``u_bank1`` or ``u_bank2`` need fewer than a fifth of them.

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
     - Top straps across the partitions, joined to their M5 straps
   * - M7
     - vertical
     - Top straps over the whole die

The chip feeds the slice's M7 straps from its own M8 straps at a 40 um pitch, and those crossings are the feed points for static IR drop.
Because the drops of the two levels add, the 2% per rail is split into 0.8% inside a partition and 1.2% in the top's grid.
At the typical corner's 0.70 V, that is 5.6 mV and 8.4 mV of the 14 mV.

The specification assumes 2.0 mW for each ``fakeram_256x128`` and 0.9 mW for each ``fakeregfile_128x64``.
That is 20 × 2.0 + 8 × 0.9 = 47.2 mW for the slice, 8.0 mW in a bank and 15.2 mW in the result partition.
The kit's Liberty views already give more whenever the macro clock runs (about 2.8 mW and 5.4 mW at 1 GHz, 99 mW in all), and sign-off uses them.
No macro power is therefore added in the limits, and the static IR figures err on the safe side.
Gating each macro's clock with its access enable brings its figure toward the assumed one.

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

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each signal that crosses a partition edge is registered on both sides, the event bus from bank to result partition included.
Each side of a budget is therefore a register, a few gates and a wire.
Budgets count from the mean clock arrival at the registers, as sign-off measures them, so clock insertion delay takes nothing from them.
Each row adds up to the 1,000 ps period less the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Path
     - Partition pins
     - Partition input or output delay
     - Partition share
     - Top share
   * - top register to partition register
     - bank ``bc_*`` and ``rb_*`` inputs, result ``pk_*`` and ``rb_*`` inputs
     - 550 ps in
     - 420 ps
     - 550 ps
   * - partition register to top register
     - ``rb_rdata``, ``rb_ack``, ``rs_hold``
     - 550 ps out
     - 420 ps
     - 550 ps
   * - bank register to result register
     - bank ``ev_*`` out, result ``ev0_*`` to ``ev3_*`` in
     - 650 ps out at the bank, 650 ps in at the result
     - 320 ps at each end
     - 330 ps
   * - result register to slice port
     - ``vd_valid``, ``vd_data``, ``vd_ready``
     - 600 ps out and in
     - 370 ps
     - 150 ps, and 450 ps outside the slice
   * - scan shift
     - ``scan_in``, ``scan_out``
     - 5.0 ns in and out
     - 4.7 ns
     - 2.0 ns, and 3.0 ns outside the slice

The top gets the larger share where it holds a register, for two reasons.
Its longest route runs from the broadcast register in the middle of the north strip to the far corner of ``u_bank0``, about 155 um, and fans each of 38 bits out to four banks.
And its registers and a partition's registers share the clock tree only down to the partition's clock pin, so the 5% derate on about 300 ps of unshared clock path on each side costs about 30 ps of each boundary path.
On the event path there is no top register, and the 330 ps cover at most about 140 um of repeated wire from ``u_bank0`` across ``u_bank1`` to the result partition's north edge.
The verdict leaves the result partition next to the slice's own verdict pins, so 150 ps of top share is ample there.
All minimum input and output delays are 0 ps.
Each partition thus meets hold on its own, and the top covers the clock skew at the boundary.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Each partition's clock insertion delay is a design figure, recorded with its timing views.
The target is 250 ps at SS for both partitions, within 20 ps, which is about 130 ps at FF.
The result partition's tree is smaller than a bank's and is built up to the same figure, so that the event path sees no skew between the two partitions.
The routed insertion delays are in runs/.

The top's tree brings ``core_clk`` from its north-edge pin to the five partition clock pins with equal arrival.
It clocks the top's own ``core_clk`` registers, the boundary registers among them, 250 ps after the partition pins, which is when the partitions' registers are clocked.
Broadcast, register bus, packet descriptor and verdict paths therefore time like ordinary register paths.
The boundary registers are kept within 30 ps of the partitions' mean register arrival at every corner.
The top takes each partition's insertion delay from the views of the routed partition, because an earlier abstract's clock latency differs from the routed one.
Boundary hold is checked in flat timing at FF.

Hold margins and the B0 ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

B0 starts from each routed A0 database with the floorplan, macros, grid, clock tree and scan order frozen.
It may add or resize at most 4% of the instances and move at most 2%, and setup must still be met at 1.0 GHz.
The allowances are counted on the routed A0 instances, and the estimates are these.

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 14 32

   * - Level
     - Instances (estimate)
     - Added or resized, 4%
     - Moved, 2%
     - Pins repaired to B0 hold in A0
   * - each bank
     - 28,000
     - 1,120
     - 560
     - 4 × 138 macro inputs and 88 partition inputs, 640 in all
   * - result
     - 18,000
     - 720
     - 360
     - 4 × 138 + 8 × 80 = 1,192 macro inputs and 192 partition inputs, 1,384 in all
   * - top
     - 8,000
     - 320
     - 160
     - none

A staging flop driving a ``fakeram_256x128`` data input at FF arrives about 56 ps after the clock, against 50 ps of hold and B0's 10 ps of uncertainty.
Each such pin would need a buffer in B0, and the result partition alone has more of them than its whole allowance.
A macro input here is a data, address or enable pin, 128 + 8 + 2 = 138 on a ``fakeram_256x128`` and 64 + 2 × 7 + 2 = 80 on a ``fakeregfile_128x64``.
A0 therefore repairs hold at all macro inputs and partition inputs with B0's 10 ps.
A0 repairs data transition to about 140 ps, so that a net between 120 and 140 ps needs only one resize in B0.
A0 also keeps whitespace beside the densest pipelines, the prefix array and the compare tree, for B0's buffers.
The counts of the B0 ECO run are in runs/.

Cell ceilings
~~~~~~~~~~~~~

The cell ceilings in the limits are twice the estimates, 2 × 28,000 = 56,000 for a bank, 2 × 18,000 = 36,000 for the result partition and 2 × 8,000 = 16,000 for the top's own cells.

Verification
------------

The testbench drives the top and tests the partitions where they stand.
Its workload sends back-to-back packets of 16 to 375 words (64 to 1,500 payload bytes) with ``pl_valid`` and ``vd_ready`` held high, so that the slice alone sets the rate.
It prints ``FIGURE throughput_mwps``, the accepted words per microsecond at the 1.0 ns period, which must be at least 781.25.
It also prints ``FIGURE verdict_latency_cycles``, the largest latency of the run, which must be at most 20.
The other runs and the findings that they cover are listed in *Chinhoyi-PME design review*.

RTL status
----------

The RTL is not frozen.
The wrappers for the SRAMs, the clock gate and the reset synchronizer are written, and the units are being written from this plan and *Chinhoyi-PME ports and registers*.
Until the first synthesis, ``NUM_PREFIXES`` stays at 48 and all sizes in this plan are estimates.
