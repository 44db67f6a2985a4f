Chinhoyi-PME ports and registers
================================

Chinhoyi-PME takes the payload of one 25GbE port as a stream of 32-bit words and returns one 128-bit verdict for each packet.
This document gives everything that is seen at the slice's ports and registers.
The testbench and the reference model are written from it, and the partition ports at the end are what the hardened blocks present to the top.

Top-level ports
---------------

Every signal is active high unless its name ends in ``_n``.
Inputs are sampled on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - in
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``axi_clk``
     - in
     -
     - AXI4-Lite clock, ``core_clk`` divided by two outside the slice, rising edges on every other ``core_clk`` rising edge
   * - ``axi_rst_n``
     - in
     - async
     - AXI4-Lite reset, active low
   * - ``pb_clk``
     - in
     -
     - Packet-buffer clock, 1.1 GHz, asynchronous to the other two
   * - ``pb_rst_n``
     - in
     - async
     - Packet-buffer reset, active low
   * - ``pl_valid``
     - in
     - core
     - Payload word valid
   * - ``pl_ready``
     - out
     - core
     - Payload word accepted when ``pl_valid`` and ``pl_ready`` are both high
   * - ``pl_data[31:0]``
     - in
     - core
     - Payload word; the first byte of the word in the stream is bits 31:24
   * - ``pl_sop``
     - in
     - core
     - First word of a packet
   * - ``pl_eop``
     - in
     - core
     - Last word of a packet
   * - ``pl_bytes[1:0]``
     - in
     - core
     - Valid bytes of the last word: 1, 2 or 3, and 0 for four; read only with ``pl_eop``
   * - ``pl_class[11:0]``
     - in
     - core
     - Header class of the packet; read only with ``pl_sop``
   * - ``vd_valid``
     - out
     - core
     - Verdict valid
   * - ``vd_ready``
     - in
     - core
     - Verdict taken when ``vd_valid`` and ``vd_ready`` are both high
   * - ``vd_data[127:0]``
     - out
     - core
     - Verdict, see `Verdict`_
   * - ``axi_*``
     - both
     - axi
     - AXI4-Lite slave, see `AXI4-Lite port`_
   * - ``pbi_data[527:0]``
     - in
     - pb
     - Packet-buffer bus to egress, west edge
   * - ``pbo_data[527:0]``
     - out
     - pb
     - The same bus two ``pb_clk`` cycles later, east edge
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     -
     - Scan mode, 0 in functional mode
   * - ``scan_in[23:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[23:0]``
     - out
     -
     - Scan chain outputs

Payload input
-------------

A packet is a sequence of accepted words from one with ``pl_sop`` to one with ``pl_eop``; a one-word packet has both.
Every packet carries 1 to 65,536 bytes.
The bytes of a word are numbered 0 to 3 from bits 31:24 down to bits 7:0, and a packet's byte offset counts from 0 at byte 0 of its first word.
Bytes past ``pl_bytes`` in the last word are ignored.
``pl_data``, ``pl_sop``, ``pl_eop``, ``pl_bytes`` and ``pl_class`` must be stable while ``pl_valid`` is high and ``pl_ready`` is low.
A packet counts as accepted when its first word is accepted, for ``PACKETS``, for its sequence number and for the verdict FIFO's count of packets without a verdict.
The slice numbers the packets it accepts from 0 after a core reset, modulo 65,536, and this number is the verdict's sequence number.

``pl_ready`` goes low for the following reasons only:

* the core reset closes the port (see `Resets`_);
* between packets (before the first word of a packet), while both history lanes of the banks are busy (see `Throughput`_);
* between packets, while the result partition signals that the verdict FIFO cannot take another packet;
* for one cycle when an AXI4-Lite access has waited 16 ``core_clk`` cycles for a table SRAM or a counter (see `Tables under traffic`_).

Signature matching
------------------

Each of the four banks holds ``NUM_PREFIXES`` prefixes, 56 in this build, which software reads from ``BANK_INFO``.
A prefix is a 32-bit value and a 32-bit mask, and it matches four consecutive bytes of the packet when every bit set in the mask is equal in value and bytes.
A prefix with an all-zero mask is off and never matches.
The four bytes must all belong to the packet: bytes before its first byte or past its last byte never match.

A prefix is identified by the byte offset ``e`` of its last byte.
For each word of a packet, each bank looks at the prefixes whose last byte lies in that word, at the four alignments.
Of these, it takes exactly one: the one with the lowest ``e``, and among equal ``e`` the lowest prefix number.
The other matches of that bank in that word are dropped, even when the match taken fails its tail compare.
Signatures that can end in one word must therefore be placed in different banks if each must be seen.

The hash of a match is computed from the two bytes that follow the prefix, ``b0`` at ``e + 1`` and ``b1`` at ``e + 2``; a byte past the end of the packet reads as zero.
With ``x = {b0, b1}``, the hash is ``x[15:13] ^ x[12:10] ^ x[9:7] ^ x[6:4] ^ x[3:1] ^ {2'b00, x[0]}``.
The bank reads suffix entry ``{p[5:0], hash[2:0]}`` for prefix ``p``.
The match becomes a hit when that entry is valid and its tail equals the bytes from ``e + 1`` onwards over the entry's length.
Every compared byte must belong to the packet.
A length of 0 makes the prefix alone a signature; a length of 31 acts as 30.
A tail shorter than two bytes must be stored under all eight hash values, since the hash bytes are not part of it.

A hit has a bank number, the entry's pattern number and the offset ``e``.
Every hit adds one to the pattern counter of its bank and pattern, and is then looked up in the rule table of its bank at its pattern number.
The hit passes the rule when the rule is valid, ``((class ^ rule_class) & rule_class_mask) == 0`` for the packet's class, and ``offset_min <= e <= offset_max``.

The hits of a packet that pass their rules form its hit list, in order of ``e`` and, for equal ``e``, of bank number.
The list holds the first 16.

Verdict
-------

One verdict leaves for every accepted packet, in the order of the packets.
``vd_valid`` and ``vd_data`` hold until the verdict is taken or a core reset drops it.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 127:112
     - ``seq``
     - Sequence number of the packet
   * - 111:100
     - ``class``
     - ``pl_class`` of the packet
   * - 99:96
     - ``action``
     - Largest action of the passing hits, 0 if there are none
   * - 95
     - ``overflow``
     - More than 16 hits passed their rules
   * - 94:90
     - ``count``
     - Hits in the list, 0 to 16
   * - 89:0
     - ``hit[0:4]``
     - Five 18-bit fields, ``hit[i]`` at bits ``89-18i`` down to ``72-18i``: ``{bank[1:0], rule_id[15:0]}`` of list entry ``i``, zero when ``i >= count``

The whole list of the latest verdict can be read through the snapshot registers.

Latency and throughput
----------------------

Latency is counted in ``core_clk`` cycles from the edge that accepts a packet's last word at ``pl_`` to the edge that transfers its verdict at ``vd_``.
With ``vd_ready`` high it is at most 17 cycles, plus one for every cycle held for an AXI-Lite access (see `Tables under traffic`_) within the 8 cycles that follow the packet's last word, and never more than 20. A held cycle later than that adds nothing.
Verdicts are assembled on the same schedule whatever ``vd_ready`` does, and only their transfer at ``vd_`` waits for it.

.. _Throughput:

Each bank keeps two history lanes, and a packet takes a lane from its first word until 8 cycles after its last word.
Packets of 8 words or more therefore follow each other with no lost cycle, and the input accepts one word each cycle apart from the held cycles.
A shorter packet can hold the input for up to 8 cycles when both lanes are busy; back-to-back 4-word packets reach about 667 Mwords/s.
The stated rate of 781.25 Mwords/s applies to packets of 16 words (64 bytes) or more.

The result partition ends in a verdict FIFO of 8 entries.
While ``vd_ready`` is low the verdicts queue there. The input starts no new packet while the verdicts held and the packets accepted without a verdict number 6 or more, because two more packets can start before the input sees the signal. So at most 8 are ever outstanding, and every accepted packet finds room.

AXI4-Lite port
--------------

The port is an AXI4-Lite slave on ``axi_clk`` with a 20-bit byte address and 32-bit data.
The address and data of a write are taken independently, and the write counts as accepted, for its order, its 40-cycle bound and the E0 lock, when the later of the two is taken.
``axi_wstrb`` is ignored, and every write writes all 32 bits.
The port serves one access at a time, in the order in which the accesses were accepted, and of a write and a read accepted in the same cycle the write is served first.
In A0 and B0 every response is OKAY.
Addresses must be word aligned; in A0 and B0 an access with address bits 1:0 not zero has an undefined result. Aligned addresses that no register uses read as zero, and writes to them are dropped.
Revision C0 answers some accesses with an error, as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Description
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[19:0]``
     - in, out, in
     - Write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - Write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - Write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[19:0]``
     - in, out, in
     - Read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - Read data

An access returns its response at most 40 ``axi_clk`` cycles after it is accepted, whatever the traffic, not counting the cycles in which an earlier response of the port waits for ``axi_bready`` or ``axi_rready`` and those in which a core reset holds the access.

.. list-table:: Responses of revision C0
   :header-rows: 1
   :widths: 40 15 45

   * - Access
     - Response
     - Effect
   * - Address in the unused region, 0x60000 to 0xFFFFF
     - DECERR (``2'b11``)
     - No register, table or counter changes, and a read returns zero
   * - Address bits 1:0 not zero, in a used region
     - SLVERR (``2'b10``)
     - No register, table or counter changes, and a read returns zero
   * - Every other access
     - OKAY (``2'b00``)
     - As in B0, so an aligned offset that no register uses reads as zero and a write to a read-only register is dropped

A misaligned read of the identification register (0x50001 to 0x50003) therefore returns zero in C0, where B0 returns the identification value.
Revision D0 answers as C0.

Revision E0 adds the table write lock ``TABLE_LOCK`` (see the top registers).
While the lock is set, a write that would change a prefix, a suffix entry or a rule is refused, and every other access is answered as in C0.
The blocked writes are the aligned writes to bank offsets 0x0000 to 0x07FF, which hold ``PREFIX_VALUE`` and ``PREFIX_MASK``, to ``SUFFIX_WRITE`` (bank offset 0x0840) and to ``RULE_WRITE`` (0x40010).

.. list-table:: Responses of revision E0, in order of precedence
   :header-rows: 1
   :widths: 40 15 45

   * - Access
     - Response
     - Effect
   * - Address in the unused region, 0x60000 to 0xFFFFF
     - DECERR (``2'b11``)
     - As in C0
   * - Address bits 1:0 not zero, in a used region
     - SLVERR (``2'b10``)
     - As in C0, so a misaligned write to 0x50011 leaves the lock as it is
   * - Blocked write with the lock set
     - SLVERR (``2'b10``)
     - No register, table or counter changes
   * - Every other access
     - OKAY (``2'b00``)
     - As in C0

The slave decides whether a write is blocked on ``axi_clk`` when it starts the access, so a write accepted after the response to the write that sets the lock is blocked, and one accepted before the lock write is carried out.
A blocked write takes no longer than an OKAY write to the same region.
With the lock clear, E0 behaves as D0 at every port.
Handshakes, the order of accesses and the 40-cycle bound are the same in every revision, and an error access takes no longer than an OKAY access to the same region.
``axi_bresp`` and ``axi_rresp`` are valid only while ``axi_bvalid`` or ``axi_rvalid`` is high.

Register map
------------

Bits 19:16 of the address select the region.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address
     - Region
   * - 0x00000 to 0x3FFFF
     - Bank ``addr[17:16]``, offset ``addr[15:0]``
   * - 0x40000 to 0x4FFFF
     - Result partition, offset ``addr[15:0]``
   * - 0x50000 to 0x5FFFF
     - Top registers
   * - 0x60000 to 0xFFFFF
     - Unused

Bank registers:

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Offset
     - Register
     - Access
     - Description
   * - 0x0000 + 8p
     - ``PREFIX_VALUE[p]``
     - RW
     - Value of prefix ``p``, the first byte in bits 31:24; no reset
   * - 0x0004 + 8p
     - ``PREFIX_MASK[p]``
     - RW
     - Mask of prefix ``p``; reset 0 (off)
   * - 0x0800 + 4i
     - ``SUFFIX_DATA[i]``
     - RW
     - Bits ``32i+31`` to ``32i`` of the 256-bit staging and capture register, ``i`` = 0 to 7
   * - 0x0840
     - ``SUFFIX_WRITE``
     - W
     - Writes ``SUFFIX_DATA`` to entry ``wdata[8:0]``; the response follows the write to the table
   * - 0x0844
     - ``SUFFIX_READ``
     - W
     - Copies entry ``wdata[8:0]`` into ``SUFFIX_DATA``; the response follows the copy
   * - 0x0848
     - ``BANK_INFO``
     - R
     - ``NUM_PREFIXES`` in bits 7:0

Prefix registers with ``p`` from ``NUM_PREFIXES`` to 63 read as zero.
``SUFFIX_WRITE`` and ``SUFFIX_READ`` read as zero.

Suffix entry, 256 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 255
     - ``valid``
     - Entry in use
   * - 252:248
     - ``length``
     - Tail length in bytes, 0 to 30
   * - 247:240
     - ``pattern``
     - Pattern number
   * - 239:0
     - ``tail``
     - Tail byte ``i`` in bits ``239-8i`` down to ``232-8i``

Bits 254:253 are stored and not used.

Result partition registers:

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Offset
     - Register
     - Access
     - Description
   * - 0x0000 + 4i
     - ``RULE_DATA[i]``
     - RW
     - Bits ``32i+31`` to ``32i`` of the 128-bit staging and capture register, ``i`` = 0 to 3
   * - 0x0010
     - ``RULE_WRITE``
     - W
     - Writes ``RULE_DATA`` to the rule of bank ``wdata[9:8]`` and pattern ``wdata[7:0]``
   * - 0x0014
     - ``RULE_READ``
     - W
     - Copies that rule into ``RULE_DATA``
   * - 0x0020
     - ``SNAPSHOT``
     - RW
     - A write freezes a copy of the latest verdict's hit list. A read gives ``{seq[15:0], 10'b0, overflow, count[4:0]}`` of the copy
   * - 0x0024
     - ``STATUS``
     - R, W1C
     - Bit 0: an event arrived with a packet tag that the result partition did not expect. Sticky; write 1 to clear
   * - 0x0028
     - ``VERDICTS``
     - R
     - Verdicts assembled since the core reset, modulo 2\ :sup:`32`
   * - 0x0100 + 8i
     - ``SNAP_HIT[i]``
     - R
     - Entry ``i`` of the copy, ``i`` = 0 to 15: ``{offset[15:0], rule_id[15:0]}``
   * - 0x0104 + 8i
     - ``SNAP_BANK[i]``
     - R
     - Bank of entry ``i`` in bits 1:0
   * - 0x8000 + 8(256b + n)
     - ``COUNT_LO[b][n]``
     - RW
     - Bits 31:0 of the counter of bank ``b``, pattern ``n``. A read also captures bits 63:32. A write clears the counter
   * - 0x8004 + 8(256b + n)
     - ``COUNT_HI[b][n]``
     - R
     - Bits 63:32 captured by the last ``COUNT_LO`` read of any counter

Snapshot entries at or past the copy's ``count`` read as zero.
``RULE_WRITE`` and ``RULE_READ`` read as zero.

Rule entry, 128 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 127
     - ``valid``
     - Rule in use
   * - 115:112
     - ``action``
     - Action code
   * - 111:96
     - ``rule_id``
     - Rule number reported in the verdict
   * - 91:80
     - ``rule_class``
     - Class value
   * - 75:64
     - ``rule_class_mask``
     - Class bits compared
   * - 63:48
     - ``offset_min``
     - Lowest passing offset
   * - 47:32
     - ``offset_max``
     - Highest passing offset

The other bits are stored and not used.

Top registers:

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Offset
     - Register
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - R
     - 0x504D4531
   * - 0x0004
     - ``PACKETS``
     - R
     - Packets accepted since the core reset, modulo 2\ :sup:`32`
   * - 0x0010
     - ``TABLE_LOCK``
     - RW
     - E0 only. A read returns ``{31'b0, lock}``. A write with ``wdata[0]`` = 1 sets ``lock``, and a write with ``wdata[0]`` = 0 leaves it as it is. Reset 0. In D0 and earlier revisions the offset reads as zero and a write to it is dropped

Only a reset clears ``TABLE_LOCK``, as the reset table gives.

Programming
-----------

The SRAMs are not cleared by any reset, so software must write every entry that a live prefix can reach before it sets that prefix's mask.
The order is: suffix entries and rules, then counter clears, then prefix values, then masks.
To change a prefix, clear its mask, rewrite its suffix entries and value, and set the mask again. This holds while packets are in flight, because clearing the mask drops the prefix's matches that have not yet read their entries.
To withdraw a suffix entry or a rule under traffic, write it with ``valid`` clear.

In E0, set ``TABLE_LOCK`` once every table is loaded.
From then on no prefix, suffix entry or rule can be changed until a reset, while every table, counter and status register stays readable and the counters can still be cleared.
A core reset clears the prefix masks, so you must load the prefixes again after it.
Read ``TABLE_LOCK`` first, and if it is set, clear it with an AXI4-Lite reset before you load the prefixes again.
Then set the lock again.

Tables under traffic
--------------------

The suffix tables, rule tables and counters are shared between the lookups and AXI-Lite.
The outcome wherever two requests meet on one resource is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AXI-Lite access and lookup on one suffix or rule SRAM
     - The lookup goes first. The access waits for a cycle with no lookup. After 16 ``core_clk`` cycles of waiting, ``pl_ready`` goes low for one cycle and every bank holds both lanes for that cycle, so every table port in the slice is free within the next 12 cycles. The longest wait is about 28 cycles, and the held cycle adds one to the latency of the packets in flight
   * - Table write and words in flight
     - A word accepted after the write response sees the new entry. A word accepted before it may see either entry
   * - Prefix value write and words in flight
     - The same as a table write
   * - Prefix mask write and words in flight
     - The same as a table write, and in addition every match of that prefix that has not yet read its suffix entry is dropped before the write response. A suffix entry written after the response is never read for a match that the old mask allowed
   * - Counter clear or read and increments of that counter
     - The access waits for a cycle without a hit of its bank. After 16 ``core_clk`` cycles of waiting, the same one-cycle hold applies as for a table SRAM. The access takes one slot of the counter's read-modify-write pipeline, in the same way as an increment, and forwarding orders them. Increments before that slot are included in the value read or cleared, later ones are not. Reading ``COUNT_LO`` returns and captures all 64 bits at that slot, so a carry between the halves is never seen
   * - ``SNAPSHOT`` write and new verdicts
     - The copy is of the last verdict assembled before the write takes effect. Its ``seq`` says which packet it is, and the 16 entries always come from that one packet
   * - Verdict FIFO full
     - The input stops accepting new packets; packets already accepted always find room
   * - ``TABLE_LOCK`` write and other accesses (E0)
     - The slave starts writes one at a time in the order they are accepted, and the lock is set when the lock write starts. A write accepted before the lock write is carried out. Every write accepted after it, and so every write accepted after its response, is blocked. Lookups, verdicts and counter increments are not affected by the lock

Resets
------

Each clock domain has its own reset, which passes a synchronizer of two flip-flops on the domain's clock.
The second flip-flop closes the domain's ports, and the flip-flops behind it reset the domain's logic, so the logic enters reset after the ports have closed and leaves it as they open.
No port accepts a transfer at an edge at which the logic behind it is reset.
The table counts the edges of each reset's own clock from edge t, at which the first flip-flop takes the asserted reset, and from edge r, at which it takes the released reset.

.. list-table::
   :header-rows: 1
   :widths: 16 12 26 20 26

   * - Reset
     - Clock
     - Ports closed
     - Logic reset
     - First transfer after the release
   * - ``core_rst_n``
     - ``core_clk``
     - ``pl_ready`` and ``vd_valid`` low after edge t+1
     - At every edge from t+4 to r+2
     - Payload word at edge r+3
   * - ``axi_rst_n``
     - ``axi_clk``
     - AXI4-Lite ready and valid outputs low after edge t+1
     - At every edge from t+3 to r+2
     - Access at edge r+3
   * - ``pb_rst_n``
     - ``pb_clk``
     - No handshake
     - At every edge from t+3 to r+2
     - ``pbi_data`` taken at edge r+3

Hold each reset low for at least two cycles of its own clock.
``core_rst_n`` feeds two synchronizers, one beside its pin and one in the south strip for the verdict port, and ``pb_rst_n`` one beside each pass-through stage, so a shorter pulse can be taken by one and missed by the other.
Each synchronizer has its own edges t and r, and the two of one reset can differ by one edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - The packets in flight and the verdicts in the FIFO are dropped, and no verdict is sent for them. Prefix masks are cleared. The packet sequence number, ``PACKETS``, ``VERDICTS`` and ``STATUS`` start again from 0. The hit list snapshot reads as zero. SRAM contents, so also counters and rules, are kept, and so are ``SUFFIX_DATA``, ``RULE_DATA`` and the ``COUNT_HI`` capture. The AXI4-Lite ready outputs, registered in ``axi_clk``, are low after the first ``axi_clk`` edge at or after ``core_clk`` edge t+2, so at the latest after edge t+3, and the port takes its first access at the second ``axi_clk`` edge after the core logic is released (after edge r+2). An access accepted before and not yet answered either completes before the core logic is reset, which then clears what the reset clears, or is carried out after the core reset ends. It returns its response in either case, possibly while the core reset is still in effect. In E0, ``TABLE_LOCK`` is cleared while the core reset is in effect, and a ``TABLE_LOCK`` write accepted before the core reset ends may leave the lock set or clear
   * - ``axi_rst_n``
     - The response of an access in flight is lost, while the access itself may still take effect. An access accepted after the reset is started only once that access has ended, so it always returns its own data. Payload traffic and verdicts continue undisturbed. In E0, ``TABLE_LOCK`` is cleared
   * - ``pb_rst_n``
     - Both pass-through stages are cleared, so ``pbo_data`` reads zero after edge t+3 until new data has passed through

Pass-through bus
----------------

``pbo_data`` is ``pbi_data`` delayed by exactly two ``pb_clk`` cycles.
The bus has no handshake and is not looked at.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0.
In shift mode both are 1 and every clock runs at 10 ns.
The 24 chains are four in each partition instance (``scan_in[4k+3:4k]`` for bank ``k``, 16 to 19 for the result partition) and four in the top: 20 and 21 on ``core_clk``, 22 on ``axi_clk`` and 23 on ``pb_clk``.
No chain crosses a clock.

Partition ports
---------------

Both partitions take ``core_clk`` and the synchronized core reset ``core_rst_n`` only, active low and synchronous.

Bank (``pme_bank``):

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Description
   * - ``bc_valid``, ``bc_data[31:0]``, ``bc_sop``, ``bc_eop``, ``bc_bytes[1:0]``
     - in
     - Broadcast payload word, registered in the top
   * - ``bc_hold``
     - in
     - Both lanes stand still for the cycle; ``bc_valid`` is low with it
   * - ``ev_valid``, ``ev_pattern[7:0]``, ``ev_offset[15:0]``
     - out
     - One hit
   * - ``ev_done``
     - out
     - The bank has finished with the packet; all its hits have been sent, the last one at the latest with ``ev_done``
   * - ``ev_tag[1:0]``
     - out
     - Packet tag of the hit or of ``ev_done``: the packet's number modulo 4
   * - ``rb_req``, ``rb_write``, ``rb_addr[15:0]``, ``rb_wdata[31:0]``
     - in
     - Register access, one cycle of ``rb_req`` per access
   * - ``rb_rdata[31:0]``, ``rb_ack``
     - out
     - One cycle of ``rb_ack`` ends the access, with read data
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan

Result partition (``pme_result``):

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Description
   * - ``ev0_*`` to ``ev3_*``
     - in
     - The four banks' event outputs
   * - ``pk_valid``, ``pk_seq[15:0]``, ``pk_class[11:0]``
     - in
     - Packet descriptor, one cycle at the packet's first word
   * - ``vd_valid``, ``vd_data[127:0]``
     - out
     - Verdict
   * - ``vd_ready``
     - in
     - Verdict taken
   * - ``rs_hold``
     - out
     - The input must not start another packet
   * - ``rb_*``
     - in, out
     - Register access, as at the bank
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan
