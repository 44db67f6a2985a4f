Chinhoyi-PME integration guide
==============================

Chinhoyi-PME is the payload signature matcher for one 25GbE port, and you place it once for each of the 16 ports of the network security processor.
You integrate the top level ``pme_top`` as one hard block in ASAP7.
It holds four instances of the bank partition ``pme_bank``, one result partition ``pme_result`` and its own logic, and it routes on M1 to M7, so you route over it on M8 and above.
The slice takes ``core_clk`` at 1.0 GHz, ``axi_clk`` at 500 MHz and ``pb_clk`` at 1.1 GHz (D0: ``core_clk`` at 1.1 GHz and ``axi_clk`` at 550 MHz), and it is fed from your M8 straps.

Five revisions are described here.
A0 is the slice as built by the flow, and B0 is A0 after one ECO round on each routed A0 database, with 10 ps of hold uncertainty and 120 ps of data transition.
The ECO keeps the outline, pins, power grid, clock tree and scan order, so the outline, pin map, supplies and scan chains below hold for both revisions, and the tables give A0 and B0 side by side wherever a figure differs.
C0 is B0 with AXI4-Lite error responses, made by a functional ECO on the routed B0 top that keeps B0's partitions as they are.
D0 is the 1.1 GHz grade with C0's function, built anew at every level with spare cells in its base layers, and it keeps A0's outline, pins and supply straps.
E0 is D0 with a table write lock, made in metal alone from D0's spare cells.
No revision is signed off, because every top, E0's included, stands at SIGNOFF OPEN on the ir and drc checks of the sign-off command (see `Open items`_).
What C0 changes for you is in `Revision C0`_, what D0 changes in `Revision D0`_ and what E0 changes in `Revision E0`_, and everything else in this guide holds for C0 as for B0.

This guide goes with release 1.3 of the slice, which mends three faults of the AXI4-Lite slave and the core reset in the RTL of every revision.
Every figure below comes from run 25 unless another run is named.
Run 25 was one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit c177b70 with an empty build folder (8 threads), which built every level of every revision and signed each level off once, in 124 min.
It ended with exit status 1, because ``make REV=d0 layout-checks`` and ``make REV=e0 layout-checks`` fail on partition-budgets, as ``signoff/pending`` states.
Run 25 gave exactly run 24's sign-off figures for A0 to D0. E0's top came out 0.8 ps apart, because E0's stage then followed Python's hash seed, so run 26 built E0's top again with the stage fixed (commit 7ab8fb1), and every E0 figure below is run 26's, which equals run 24's.
A0's and B0's partitions give the same sign-off figures as in run 18, so the partition figures that name run 18 still describe them.
The hand-off views, their sizes and the read-back check in `Hand-off views`_ come from ``make views`` on run 25's layouts, which wrote all five revisions in 4 min 15 s.
What you see at the ports and registers is specified in *Chinhoyi-PME ports and registers*, and the floorplan, clocking and budgets are derived in the *Chinhoyi-PME plan*.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die, um
     - Core, um
     - Routing layers
     - Supply pins
   * - ``pme_top``
     - 393.29 x 282.96
     - 391.12 x 280.80
     - M1 to M7
     - M7
   * - ``pme_bank``
     - 65.88 x 254.88
     - 61.56 x 250.56
     - M1 to M5
     - M5
   * - ``pme_result``
     - 61.78 x 257.04
     - 57.46 x 252.72
     - M1 to M5
     - M5

The abstract LEF of each level blocks every layer that the level uses over its whole die, so your router sees ``pme_top`` as M1 to M7 closed apart from the pins.
The partitions stand in one row from west to east, ``u_bank0``, ``u_bank1``, ``u_result``, ``u_bank2`` and ``u_bank3``, each 12.0 um above the south edge.
The east banks are mirrored (MY), so that every bank's event pins face the result partition.
The strips between the row and the die edges hold the top's own logic: ingress and the AXI4-Lite slave in the north strip, the verdict path and the scan ports in the south strip, and the two pass-through stages in the west and east strips.
The outlines and origins are the same in the A0, B0 and C0 layouts, and unchanged since run 17.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Lower-left corner, um
     - Orientation
   * - ``u_bank0``
     - ``pme_bank``
     - 10.032, 12.000
     - R0
   * - ``u_bank1``
     - ``pme_bank``
     - 87.888, 12.000
     - R0
   * - ``u_result``
     - ``pme_result``
     - 165.744, 12.000
     - R0
   * - ``u_bank2``
     - ``pme_bank``
     - 239.520, 12.000
     - MY
   * - ``u_bank3``
     - ``pme_bank``
     - 317.376, 12.000
     - MY

Pin map
-------

The pins follow the data flow. Payload and AXI4-Lite enter on the north edge, the verdict and scan leave on the south edge, and the packet-buffer bus crosses from the west edge to the east edge.
The table below and the supply table in `Supplies and IR drop`_ are generated from run 25's routed A0 top by ``python3 flow/pin_map.py build/pme_top/final.def pins.csv --tables pins.rst``, which groups the pins by bus and edge.
The new AXI4-Lite slave and core reset moved pins along the north and south edges, so the pin table differs from that of runs 17 and 18, while the supply table is unchanged.
The tops of B0, C0, D0 and E0 give the same tables and the same pin file, byte for byte.
The position of every single pin is in ``LEVEL.pins.csv`` of the hand-off folder, which ``make views`` writes with the same script.
A position is the pin's centre along its edge, counted from the west end of a north or south edge and from the south end of a west or east edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - Edge
     - Layer
     - Bits
     - Position along the edge, um
   * - pbo_data[527:0]
     - output
     - east
     - M4
     - 528
     - 14.99 to 267.95
   * - axi_wstrb[3:0]
     - input
     - north
     - M5 (3), M7 (1)
     - 4
     - 0.78 to 1.04
   * - pl_class[11:0]
     - input
     - north
     - M5 (4), M7 (8)
     - 12
     - 181.78 to 188.05
   * - pl_data[31:0]
     - input
     - north
     - M5 (19), M7 (13)
     - 32
     - 186.38 to 189.13
   * - pl_bytes[1:0]
     - input
     - north
     - M5
     - 2
     - 187.12 to 187.98
   * - pl_eop
     - input
     - north
     - M5
     - 1
     - 187.40
   * - pl_valid
     - input
     - north
     - M5
     - 1
     - 189.80
   * - pl_sop
     - input
     - north
     - M7
     - 1
     - 189.84
   * - core_rst_n
     - input
     - north
     - M5
     - 1
     - 191.15
   * - axi_rdata[31:0]
     - output
     - north
     - M5 (21), M7 (11)
     - 32
     - 191.24 to 194.32
   * - core_clk
     - input
     - north
     - M7
     - 1
     - 191.76
   * - pl_ready
     - output
     - north
     - M5
     - 1
     - 191.92
   * - axi_bresp[1:0]
     - output
     - north
     - M7
     - 2
     - 192.66 to 192.78
   * - axi_rresp[1:0]
     - output
     - north
     - M5
     - 2
     - 192.68 to 192.78
   * - axi_rst_n
     - input
     - north
     - M5
     - 1
     - 196.33
   * - axi_rvalid
     - output
     - north
     - M5
     - 1
     - 197.48
   * - axi_bvalid
     - output
     - north
     - M7
     - 1
     - 197.52
   * - axi_rready
     - input
     - north
     - M5
     - 1
     - 197.68
   * - axi_bready
     - input
     - north
     - M7
     - 1
     - 197.78
   * - axi_awready
     - output
     - north
     - M5
     - 1
     - 198.83
   * - axi_wready
     - output
     - north
     - M5
     - 1
     - 198.92
   * - axi_arready
     - output
     - north
     - M5
     - 1
     - 199.02
   * - axi_awvalid
     - input
     - north
     - M7
     - 1
     - 199.31
   * - axi_wvalid
     - input
     - north
     - M5
     - 1
     - 199.40
   * - axi_arvalid
     - input
     - north
     - M5
     - 1
     - 199.60
   * - axi_wdata[31:0]
     - input
     - north
     - M5 (21), M7 (11)
     - 32
     - 199.88 to 206.22
   * - axi_araddr[19:0]
     - input
     - north
     - M5 (10), M7 (10)
     - 20
     - 200.08 to 206.99
   * - axi_clk
     - input
     - north
     - M7
     - 1
     - 200.46
   * - axi_awaddr[19:0]
     - input
     - north
     - M5 (11), M7 (9)
     - 20
     - 200.59 to 207.50
   * - scan_in[23:0]
     - input
     - south
     - M5 (13), M7 (11)
     - 24
     - 0.78 to 382.48
   * - scan_mode
     - input
     - south
     - M5
     - 1
     - 1.07
   * - scan_out[23:0]
     - output
     - south
     - M5 (13), M7 (11)
     - 24
     - 46.61 to 346.67
   * - vd_data[127:0]
     - output
     - south
     - M5 (34), M7 (94)
     - 128
     - 185.87 to 207.76
   * - scan_en
     - input
     - south
     - M7
     - 1
     - 190.61
   * - vd_ready
     - input
     - south
     - M5
     - 1
     - 191.63
   * - vd_valid
     - output
     - south
     - M5
     - 1
     - 191.72
   * - pbi_data[527:0]
     - input
     - west
     - M4
     - 528
     - 14.99 to 267.95
   * - pb_clk
     - input
     - west
     - M4
     - 1
     - 141.52
   * - pb_rst_n
     - input
     - west
     - M6
     - 1
     - 145.55

Each bit of ``pbi_data`` and ``pbo_data`` stands at the same height on both edges, at a pitch of 0.48 um, so the bus crosses the slice straight.
The pins of a group lie on M5 and M7 (north and south) or on M4 (west and east), in the order that the pin placer chose, so take the position of a single bit from the CSV file.
``axi_wstrb`` and ``scan_mode`` are read by no logic, and their pins stand at the west corners.
The partitions' pins stay inside the slice, and their own pin maps are in the same folder for each partition.

Supplies and IR drop
--------------------

The slice has one supply pair, ``VDD`` and ``VSS``, and no power switch or second domain.
Its supply pins are the M7 straps of the top's grid, which run north to south over the whole die.
M6 straps run east to west over the partitions and join the top's M7 straps to the partitions' M5 straps, which are the partitions' own supply pins.

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Direction
     - Straps
     - Width, um
     - Pitch, um
   * - VDD
     - M7
     - vertical
     - 143
     - 0.640
     - 2.70
   * - VSS
     - M7
     - vertical
     - 144
     - 0.640
     - 2.70

The M7 straps were widened from 0.544 um to 0.64 um to lower the top grid's share of the drop at the result partition, and the M6 straps stay 0.544 um wide.
You must feed the M7 straps from your own M8 straps at a pitch of 40 um or less.
The top's IR figures take the crossings of M8 straps at a 40 um pitch with the M7 straps as the feed points, seven along each strap, which ``make feed-points`` writes to ``signoff/pme_top.feed.toml`` from the routed top.
Most of the top's drop builds up along the M7 segments between the feed points, so a sparser feed raises it.

The specification allows 2% static drop per rail, and the drops of the levels add, so the budget is shared out between them.
At the typical corner's 0.70 V, 2% is 14 mV.
C0's figures are those of B0.

.. list-table::
   :header-rows: 1

   * - Share
     - Budget
     - A0
     - B0
   * - Inside a partition, with its straps held at the supply (the partition's sign-off)
     - 0.8% (5.6 mV)
     - bank 0.47%, result partition 0.75%
     - bank 0.47%, result partition 0.75%
   * - The top's grid, from the feed points to the partitions' straps (``make flat-ir``)
     - 1.2% (8.4 mV)
     - 1.16% on ``VDD`` and 1.17% on ``VSS`` to the pins of ``u_result``, 0.14% to each bank's
     - the same
   * - Inside a partition, below its pins, with the partitions in place (``make flat-ir``)
     - 0.8% (5.6 mV)
     - at most 0.56% (a bank, on ``VDD``)
     - the same
   * - Whole slice, every partition's cells, macros and grid in place (``make flat-ir``)
     - 2% (14 mV)
     - 1.40% on ``VDD`` and on ``VSS``, in ``u_result``
     - the same

``make flat-ir`` solves the whole slice with each partition's cells and macros where they are drawn, and then solves it again with the partition's layers below its M5 pins held ideal, which splits the drop at each partition into the top's grid and the partition's own share.
It takes each level's power from that level's sign-off run, 151.6 mW in all for A0 and for B0.
The sign-off's own IR check of the top puts each partition's whole power on one node at the instance's centre, which overstates the drop there.
That item is open as a fault of the sign-off command, and ``make flat-ir`` stands in for it (see `Open items`_).

.. list-table::
   :header-rows: 1

   * - Level
     - Power in the sign-off's analysis of the testbench workload, A0
     - B0
   * - ``pme_bank``, each instance
     - 18.6 mW
     - 18.6 mW
   * - ``pme_result``
     - 62.9 mW, 44 mW of it in its eight register files
     - 62.9 mW
   * - ``pme_top`` with its five partitions
     - 151.6 mW
     - 151.6 mW

The SRAMs have typical timing and power views only, so every SRAM timing and power figure is an estimate.
The specification assumes 2.0 mW for each ``fakeram_256x128`` and 0.9 mW for each ``fakeregfile_128x64``, and the kit's views give more (at least 2.82 mW and 5.51 mW, ``make macro-power``), so the power and IR figures above are on the safe side of that assumption.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Period
     - Use and relation
   * - ``core_clk``
     - north
     - 1.000 ns
     - Partitions and the top's datapath
   * - ``axi_clk``
     - north
     - 2.000 ns
     - AXI4-Lite. Your divider makes it from ``core_clk``, rising on every other rising edge of ``core_clk``
   * - ``pb_clk``
     - west
     - 0.909 ns
     - Pass-through bus only, asynchronous to both other clocks

The constraints declare ``axi_clk`` as ``core_clk`` divided by two at the slice's pins, and the paths between the two clocks are single-cycle paths without a synchronizer.
You must therefore deliver ``axi_clk`` in phase with ``core_clk`` at the pins, and any skew between the two pins comes out of those paths.
The table gives the skew that each revision's routed top tolerates, from the worst setup and hold slack of the crossings on its sign-off wires (``make REV=a0 crossing-skew``, and ``b0`` to ``e0``).

.. list-table::
   :header-rows: 1

   * - Revision
     - ``axi_clk`` late, after ``core_clk``, at most
     - ``axi_clk`` early, before ``core_clk``, at most
   * - A0
     - 38.3 ps
     - 98.2 ps
   * - B0
     - 37.9 ps
     - 93.2 ps
   * - C0
     - 37.6 ps
     - 24.0 ps
   * - D0
     - 36.3 ps
     - 81.0 ps
   * - E0, run 26
     - 36.4 ps
     - 3.5 ps

C0's early limit comes from the hold slack of its crossings from ``axi_clk`` into ``core_clk`` at FF.
E0's early limit is far below D0's, so do not take D0's figures for E0.
``pb_clk`` has no timed path to the other two clocks.

Each partition's tree is a design figure, targeted at 250 ps at SS, and the two partitions must lie within 20 ps of each other.
The top's tree brings ``core_clk`` to the five partition clock pins with equal arrival and clocks the top's own boundary registers at the partitions' mean register arrival, within 30 ps at every corner, so the boundary paths time as ordinary register paths.
The top's tree was built against the partitions' routed Liberty views, which are also their hand-off views, so it expects the insertion delays that those views carry (below), and a partition rebuilt with another tree needs the top's tree built again.

.. list-table::
   :header-rows: 1

   * - Insertion delay, ps
     - A0, SS
     - A0, TT
     - A0, FF
     - B0, SS
     - B0, TT
     - B0, FF
   * - ``pme_bank``, routed
     - 222.5
     -
     - 135.1
     - 222.7
     -
     - 135.2
   * - ``pme_result``, routed
     - 234.3
     -
     - 145.7
     - 234.3
     -
     - 145.7
   * - ``pme_top``, ``core_clk``, routed
     - 348.7
     -
     - 211.1
     - 348.7
     -
     - 211.1
   * - ``pme_top``, ``axi_clk``, routed
     - 333.6
     -
     - 194.6
     - 333.6
     -
     - 194.6
   * - ``pme_top``, ``pb_clk``, routed
     - 299.4
     -
     - 186.0
     - 299.4
     -
     - 186.0
   * - ``pme_bank``, ideal edge (``.latency``)
     - 212.4
     - 159.9
     - 130.4
     - 212.6
     - 160.0
     - 130.5
   * - ``pme_result``, ideal edge (``.latency``)
     - 220.8
     - 168.8
     - 139.7
     - 220.8
     - 168.9
     - 139.7
   * - ``pme_top``, ``core_clk``, ideal edge (``.latency``)
     - 331.8
     - 250.5
     - 203.9
     - 331.8
     - 250.5
     - 203.9

Every figure is a mean register arrival, taken midway between the early and the late arrival under the constraints' 5% derates.
The routed rows are those that the final stage of each level reports on its routed database (``build/LEVEL/final.log``, and ``build/LEVEL_b0/final.log`` for B0).
The partitions give the same figures as in runs 17, 18 and 24, and they lie 11.8 ps apart at SS in A0 and 11.6 ps in B0, within their 20 ps.
The B0 round keeps every clock net and its driver, so the top's trees arrive as in A0, and C0's top (``build/pme_top_c0/final.log``) reports the same figures.
D0's top reports 339.2 ps and 206.4 ps for ``core_clk``, 331.9 ps and 193.4 ps for ``axi_clk`` and 286.5 ps and 178.5 ps for ``pb_clk`` at SS and FF (``build/pme_top_d0/final.log``).
E0's top in run 26 reports 339.4 ps and 206.5 ps for ``core_clk``, 332.0 ps and 193.5 ps for ``axi_clk`` and D0's figures for ``pb_clk`` (``build/pme_top_e0/final.log``).
D0's partitions report 234.2 ps for the bank and 246.8 ps for the result partition at SS, 12.6 ps apart.

The ideal-edge rows are the ``LEVEL_CORNER.latency`` files of the hand-off views (``build/views/REV/LEVEL/``), and the partitions' files are the same as those of the routed views that the top's layout read.
The top's row replaces that of run 18's top (304.9 ps, 229.0 ps and 186.4 ps at SS, TT and FF in A0), which predates the mends of release 1.3.
D0's views give 222.3 ps, 166.8 ps and 135.4 ps for the bank, 232.8 ps, 175.5 ps and 142.8 ps for the result partition and 328.7 ps, 247.5 ps and 201.5 ps for the top at SS, TT and FF, and E0's top in run 26 gives 328.9 ps, 247.6 ps and 201.7 ps.

The views are written without the constraints' ``set_driving_cell`` lines, because the timing model would otherwise count the driver into every arc.
The clock pin therefore sees an ideal edge in the session that writes the views, while the routed and sign-off figures are timed behind the constraints' ``BUFx4_ASAP7_75t_R``.
The same session, run on run 18's bank at SS with each difference put back in turn, shows that the driving cell makes the gap and the extraction very little of it:

.. list-table::
   :header-rows: 1

   * - ``pme_bank`` at SS, session of the views
     - Insertion delay, ps
   * - As written, on its own extraction and an ideal edge
     - 212.4
   * - The flow's SPEF read in place of its own extraction
     - 212.4
   * - The sign-off's SS parasitics read in
     - 213.5
   * - The driving cell kept
     - 222.5
   * - The driving cell kept and the sign-off's SS parasitics read in
     - 223.6, the sign-off's figure

The extraction, which hands the timer no coupling capacitance, accounts for about 1 ps, and the ideal edge at the clock pin for the rest.
Run 25's bank gives the same figures as written (212.4 ps), routed (222.5 ps) and at sign-off (223.6 ps).

The Liberty view carries the tree as clock-tree-path arcs of its clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``), which are tables over the input transition.
At SS the bank's max rise arc goes from 247.0 ps at 0 ps of transition to 275.0 ps at 179 ps.
In your timing the timer takes the real transition at the pin from these tables, so the Liberty view needs no correction, and only the ``.latency`` file gives the ideal-edge figure.
Time the slice with its Liberty view, or with its netlist and SPEF where the margin matters.
When you balance your tree with the slice's ``core_clk`` pin as a sink, take ``pme_top_CORNER.latency`` and add the growth of the top's ``max_clock_tree_path`` arc from 0 ps to the transition that your tree delivers at the pin (at SS, about 5.7 ps at 20 ps and 10.6 ps at 40 ps).
Do not use the sign-off's figure there (353.6 ps for the A0 top at SS), because it includes the delay of the constraints' driving cell, which in your chip is part of your tree.

The slice's port budgets count from the mean clock arrival at its own registers, which is the pin arrival plus the slice's insertion delay.
Your registers that exchange data with the slice get the full budgets below when your tree clocks them at that same time, which you get by balancing the slice's clock pins with that latency as a sink of your tree.

Port budgets
------------

A budget is the input or output delay outside the slice, counted from the mean clock arrival at the slice's registers, and it applies to every signal of its interface.
Every minimum input and output delay is 0 ps.
The constraints drive every input with a ``BUFx4_ASAP7_75t_R`` and load every output with 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``, in / out, ps
     - ``shift``, in / out, ps
   * - Payload
     - ``pl_*``
     - ``core_clk``
     - 400 / 400
     - 3,000 / 3,000
   * - Verdict
     - ``vd_*``
     - ``core_clk``
     - 450 / 450
     - 3,000 / 3,000
   * - AXI4-Lite
     - ``axi_*``
     - ``axi_clk``
     - 1,000 / 1,000
     - 3,000 / 3,000
   * - Packet-buffer bus
     - ``pbi_data``, ``pbo_data``
     - ``pb_clk``
     - 500 / 450
     - 3,000 / 3,000
   * - Scan data
     - ``scan_in[21:0]``, ``scan_out[21:0]``
     - ``core_clk``
     - 200 / 200
     - 3,000 / 3,000
   * - Scan data
     - ``scan_in[22]``, ``scan_out[22]``
     - ``axi_clk``
     - 200 / 200
     - 3,000 / 3,000
   * - Scan data
     - ``scan_in[23]``, ``scan_out[23]``
     - ``pb_clk``
     - 200 / 200
     - 3,000 / 3,000

The resets are asynchronous inputs with no hold requirement.
Each is timed only to the first flop of its synchronizer, within one period of its own clock in ``func`` (1,000 ps for ``core_rst_n``, 2,000 ps for ``axi_rst_n`` and 909 ps for ``pb_rst_n``) and within 10,000 ps in ``shift``.
``scan_en`` and ``scan_mode`` are static in each mode.

.. list-table::
   :header-rows: 1

   * - Margin
     - A0
     - B0
   * - Setup uncertainty
     - 30 ps ``core_clk``, 60 ps ``axi_clk``, 27.3 ps ``pb_clk``, 300 ps in ``shift``
     - same
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Maximum transition, data
     - 180 ps
     - 120 ps
   * - Maximum transition, clocks
     - 100 ps
     - 100 ps
   * - On-chip variation
     - 5% early and late, 10% on the SRAMs
     - same

Resets
------

Each clock has its own active-low reset, ``core_rst_n``, ``axi_rst_n`` and ``pb_rst_n``.
Each is asserted and released inside the slice through a synchronizer of two flops on its own clock, so you can assert and release them asynchronously, at any time and in any order.
The clock must run while its reset is low, because the assertion also passes the synchronizer.
Hold each reset low for at least two cycles of its own clock.
``core_rst_n`` feeds one synchronizer beside its pin and one in the south strip, and ``pb_rst_n`` one in each edge strip, so a shorter pulse can be taken by one and missed by the other.

The second flop closes the domain's ports, and the flops behind it reset the logic, so no port accepts a transfer at an edge at which the logic behind it is reset.
Counted in edges of the reset's own clock from edge t, at which the first flop takes the asserted reset, and from edge r, at which it takes the released reset, the timing is as follows:

* ``core_rst_n``: ``pl_ready`` and ``vd_valid`` go low after edge t+1, the core logic is reset at every ``core_clk`` edge from t+4 to r+2, and the first payload word is taken at edge r+3.
* ``axi_rst_n``: the AXI4-Lite ready and valid outputs go low after edge t+1, the logic is reset at every ``axi_clk`` edge from t+3 to r+2, and the first access is taken at edge r+3.
* ``pb_rst_n``: both pass-through stages are cleared at every ``pb_clk`` edge from t+3 to r+2, and the first ``pbi_data`` word is taken at edge r+3.

The core logic enters reset one cycle later than the logic of the other domains, so that the AXI4-Lite readies, which are registered in ``axi_clk``, are low before it does.

At power-up you assert all three resets with the clocks running, release them, and then program the tables before you set any prefix mask, because no reset clears the SRAMs (*Chinhoyi-PME ports and registers*, section Programming).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What you see at the ports
   * - ``core_rst_n``
     - Packets in flight and verdicts in the FIFO are dropped without a verdict. The sequence number, ``PACKETS``, ``VERDICTS`` and ``STATUS`` start again from 0, and the prefix masks are cleared, which turns every prefix off. SRAM contents (suffix entries, rules and counters) are kept. The AXI4-Lite ready outputs are low after the first ``axi_clk`` edge at or after ``core_clk`` edge t+2, so at the latest after edge t+3, and the port takes its first access at the second ``axi_clk`` edge after the core logic is released (after edge r+2). An access accepted before and not yet answered either completes before the core logic is reset, which then clears what the reset clears, or is carried out after the core reset ends. It returns its response in either case, possibly while the core reset is still in effect
   * - ``axi_rst_n``
     - The response of an access in flight is lost, while the access itself may still take effect. Payload and verdicts go on undisturbed
   * - ``pb_rst_n``
     - ``pbo_data`` reads zero after edge t+3 until new data has passed through. Nothing else changes

Scan
----

The slice has 24 scan chains of muxed scan flops, and no chain crosses a clock.
In shift mode you hold ``scan_en`` and ``scan_mode`` at 1 and run every clock at 10 ns (100 MHz).
In functional mode both are 0.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in``, ``scan_out``)
     - Level
     - Clock
     - Flops a chain
   * - 0 to 3, 4 to 7, 8 to 11, 12 to 15
     - ``u_bank0`` to ``u_bank3``, four chains each
     - ``core_clk``
     - 1,467, 1,467, 1,467, 1,468
   * - 16 to 19
     - ``u_result``
     - ``core_clk``
     - 1,044, 1,044, 1,044, 1,045
   * - 20, 21
     - top: ingress, bridge, verdict port and both core reset synchronizers
     - ``core_clk``
     - 110, 111
   * - 22
     - top: AXI4-Lite slave and its reset synchronizer
     - ``axi_clk``
     - 170
   * - 23
     - top: both pass-through stages and their reset synchronizers
     - ``pb_clk``
     - 1,062

The lengths are those that the stitching step of each level reports (``build/LEVEL/scan_chains.txt``), where the partitions' are those of run 17 and the top's grew with the AXI4-Lite slave's held write data and the core reset's hold.
The scan shift of ``make layout-checks`` shifted through every chain at these lengths in the routed netlists of A0, B0 and C0, and the chain order of C0's top equals B0's.
A load takes the longest chain's length times 10 ns, 1,468 × 10 ns = 14.7 us, and the ``pb_clk`` chain can't be split, since that clock has one chain.
Each chain's scan input and output are ports of the slice, and ``scan_en`` reaches every partition.
The budgets of the scan ports are in `Port budgets`_.

Packet-buffer bus
-----------------

``pbo_data[527:0]`` is ``pbi_data[527:0]`` two ``pb_clk`` cycles later, with no handshake, and the slice does not look at the data.
The first register stage (``u_pass_west``) stands in the west strip beside the input pins and the second (``u_pass_east``) in the east strip beside the output pins, each with its own ``pb_rst_n`` synchronizer.
Between them the bus runs on M6 over the partitions, with one ``BUFx12f`` repeater a bit in each of the four channels (2,112 in all), so it crosses the die in five segments of about 80 um.
Your ``pb_clk`` source register must meet the 500 ps input budget and your sink register the 450 ps output budget, both counted from the slice's own ``pb_clk`` register arrival.

Revision C0
-----------

C0 answers an AXI4-Lite access in the unused region (0x60000 to 0xFFFFF) with DECERR and a misaligned access in a used region with SLVERR, and such an access changes nothing and reads zero.
*Chinhoyi-PME ports and registers* gives the responses in its AXI4-Lite section.
Every other access behaves as in B0, with the same handshakes, order and 40-cycle bound.
If your software reads the identification register at a misaligned address, note that C0 returns zero there where B0 returns the value.

Only the top changes.
The C0 top is the routed B0 top with 14 cells added and the tie cell of ``axi_bresp`` and ``axi_rresp`` removed, all in the north strip beside the AXI4-Lite slave, and no B0 cell moved.
The outline, pins, pin map, supplies, clock tree and scan chains are B0's, so the C0 top's LEF and pin file equal B0's, and its chains shift in B0's order (``make REV=c0 layout-checks``).
C0's constraints are B0's, with 10 ps of hold uncertainty and 120 ps of data transition.

``make views`` writes C0's views of the top alone into ``build/views/c0/pme_top/``.
The partitions of C0 are B0's, so you take their views from ``build/views/b0/``, and the C0 top's Liberty views were made with them.

Revision D0
-----------

D0 is the 1.1 GHz grade of the slice.
It has C0's function, with C0's AXI4-Lite responses, and it drops into the same place in your chip: its outline, ports, pins, pin order and supply straps on M7 are those of A0 to C0, so the top's LEF and pin file have the same pins in the same places, and sign-off's frozen check holds the D0 top to the routed C0 top.
Every level is built anew, so D0's partitions, trees, scan order and hand-off views are its own, and you take all of D0's views from ``build/views/d0/``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Period in ``func``
     - Use and relation
   * - ``core_clk``
     - 0.909 ns
     - Partitions and the top's datapath
   * - ``axi_clk``
     - 1.818 ns
     - AXI4-Lite, divided by two from ``core_clk`` by your chip as for A0, so the paths between the two stay single-cycle paths
   * - ``pb_clk``
     - 0.909 ns
     - Pass-through bus only, asynchronous to both other clocks

Every clock runs at 10 ns in ``shift``, where the constraints declare ``axi_clk`` as generated from ``core_clk`` without division, since your tester drives both pins at the shift rate.
The setup uncertainty is 27.3 ps on ``core_clk`` and ``pb_clk``, 54.5 ps on ``axi_clk`` and 300 ps in ``shift``, the hold uncertainty is 10 ps in every mode, and the maximum transition is 120 ps on data and 100 ps on clocks.
The slice's port budgets are A0's in picoseconds (`Port budgets`_), because your wires and logic around the slice do not get faster with the clock, so the top's first payload register keeps 909 − 400 − 27.3 = 482 ps.
The resets are timed to their synchronizers within one period of their own clock, 909 ps for ``core_rst_n`` and ``pb_rst_n`` and 1,818 ps for ``axi_rst_n``.

The verdict latency is A0's, 17 cycles of ``core_clk`` from the last word to the verdict and 18 after a held cycle, so at 1.1 GHz a verdict comes 15.5 ns after the last word.
The slice accepts one word per cycle on the workload, 1,100 Mwords/s at 1.1 GHz.
The testbench's ``throughput_mwps`` figure counts accepted words per 1,000 cycles, so it reads 1000.0 at any clock, and the figure is held to 781.25, which at 1.1 GHz is the stricter bar.

The D0 top draws 129.3 mW on the testbench's workload in the sign-off, with each partition's own power inside it.
The result partition's eight register files are clocked only on an access (``d0/rtl.patch``), which takes the partition from 62.9 mW at 1.0 GHz in A0 to 28.8 mW at 1.1 GHz, counting each register file at the specification's 0.99 mW where its gated Liberty power is 0.14 to 0.22 mW.
``make REV=d0 flat-ir`` gives 0.69% on VDD and 0.62% on VSS for the whole slice against 2%, 0.23% for the top's grid to ``u_result``'s pins against 1.2%, and at most 0.46% for a partition's own grid against 0.8%.
The M7 straps and the feed points of `Supplies and IR drop`_ hold for D0, and no strap was strengthened.

.. list-table:: D0 at sign-off (setup at SS and hold at the worst corner, in ``func``)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup
     - Hold
     - Die, um
   * - ``pme_bank``
     - SIGNOFF PASS
     - +10.8 ps
     - +6.4 ps
     - 65.880 x 257.040
   * - ``pme_result``
     - SIGNOFF PASS
     - +43.5 ps
     - +10.0 ps
     - 62.424 x 257.040
   * - ``pme_top``
     - SIGNOFF OPEN
     - +42.5 ps
     - +8.1 ps
     - 393.288 x 282.960

The partitions are sized from their own cell area with their spares at 50% and 54%, the bank at D0's 257.04 um height and the result partition 62.424 um wide, and the four channels are 11.760 um wide.
Their port budgets follow A0's split of the shorter period: a partition input driven from one top register across the die keeps 381.7 ps inside the partition, and the other groups are in the partitions' constraints (``constraints/LEVEL.d0.func.sdc``).
D0's hand-off SDC of each partition is written in OpenSTA against the register that sign-off takes, and the session of ``make views`` that writes it reports the sign-off's setup slack, +10.8 ps for the bank and +43.5 ps for the result partition (``build/views/d0/logs/LEVEL_budgets_func.log``).
``make REV=d0 LEVEL=pme_bank handoff-sdc`` times a written file in the same way.
The result partition takes ``vd_ready`` at 530 ps after the clock, the slice's 450 ps outside plus the top's port buffer and reset gate and a margin, and the D0 top delivers it at 522.3 ps (``make REV=d0 partition-budgets``).
The verdict outputs keep the slice's 450 ps as their budget, and the D0 top takes 488.3 ps after the result partition's pins for them, so that check fails (see `Open items`_).

Revision E0
-----------

E0 is D0 with a table write lock, ``TABLE_LOCK`` at 0x50010, made as a change in metal alone on the routed D0 top.
Once you set the lock, no prefix, suffix entry or rule can be changed until a reset, while every table, counter and status register stays readable.
The register, the writes that it blocks and E0's responses are specified in *Chinhoyi-PME ports and registers*.

Program E0 in this order:

1. Load the suffix entries and rules, clear the counters, and write the prefix values and masks, as for D0.
2. Write 1 to ``TABLE_LOCK`` and wait for its response. Every write accepted after that response that would change a prefix, a suffix entry or a rule gets SLVERR and changes nothing.
3. After a core reset, which clears the prefix masks, read ``TABLE_LOCK`` first, and if it is set, clear it with an AXI4-Lite reset before you load the prefixes again. Then set the lock again. The core reset clears the lock too, but a lock write accepted before the core reset ends may leave it set. An AXI4-Lite reset clears the lock and leaves the tables as they are.

Everything else at the ports is as in D0: with the lock clear, E0 behaves as D0, and E0 has D0's outline, pins, partitions, clocks, budgets and scan chains.
The lock is a spare flop on ``axi_clk`` that already stood in the ``axi_clk`` chain, so the chain order is D0's and the lock is scanned in place.

The change uses 54 of the top's spare cells and leaves 1,311 for later changes (``build/pme_top_e0/reports/eco/e0.rpt``):

.. list-table:: Spare cells of the E0 top
   :header-rows: 1

   * - Kind
     - Used by E0
     - Left
   * - SDFHx1 scan flop
     - 1
     - 104
   * - NAND2x1, NOR2x1
     - 9, 9
     - 201, 201
   * - AND2x2, OR2x2
     - 6, 6
     - 99, 99
   * - AOI21x1, OAI21x1, AO22x1
     - 5, 4, 5
     - 100, 101, 100
   * - INVx2
     - 5
     - 205
   * - BUFx4
     - 4
     - 101

The change adds 53 nets and reroutes 47 (1,538.2 um of wire) on M2 to M7 in four passes of the stage, and no base-layer cell of D0 is changed, added or removed.
The partitions keep their own spares, 54 groups in each bank and 31 in the result partition, all unused.

The E0 top of run 26 meets setup at SS (+7.0 ps) and hold (+8.2 ps at FF), and it stands at SIGNOFF OPEN on its ir and drc checks alone, as the D0 top does, with its 28 other checks passed.
Its worst data transition at SS is 101.6 ps, at ``spare_103_inv_1/A``, against 120 ps.
Run 25's stage chose other spares for the same logic and gave +6.2 ps and +8.1 ps.
Flat timing across the levels passes on E0 with the least setup slack of the five revisions (see `Open items`_).
``make REV=e0 layout-checks`` passes 15 of its 16 steps, ``make flat-ir`` and ``make nested-pins`` among them, and fails on partition-budgets as D0 does.
The verdict group leaves ``u_result`` 488.0 ps before the clock, and ``rb_rdata`` and ``rb_ack`` leave ``u_bank0`` and ``u_bank3`` 509.3 ps and 626.3 ps before it, against 450 ps, while ``vd_ready`` arrives at 522.5 ps, within its 530 ps.

``make views`` writes E0's views of the top alone into ``build/views/e0/pme_top/``, made with D0's partition views, so you take the partitions' views from ``build/views/d0/``.

Hand-off views
--------------

``make views`` writes the hand-off views of every revision, from each level's routed database and GDS.
A0 comes from ``build/LEVEL/``, B0 from the ECO's ``build/LEVEL_b0/``, C0's top from ``build/pme_top_c0/``, D0 from ``build/LEVEL_d0/`` and E0's top from ``build/pme_top_e0/``, and the views go to ``build/views/REV/LEVEL/``.
The target fails on the first level whose database, GDS or constraints are missing and names the file, so a hand-off never goes out short of a level.
``make views REVISIONS=a0`` builds A0 alone, and ``REVISIONS="a0 b0"`` leaves C0 to E0 out.
The target never routes a level, so you route and sign off first (``make signoff``).
The top's Liberty and LEF views are made with its partitions' hand-off views of the same revision, which for C0 are B0's and for E0 are D0's.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - The level's routed GDS, with the kit's cells and, for the top, the partitions' GDS merged in
   * - ``LEVEL.lef``
     - Abstract with the pins and every used layer blocked over the die
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model at SS, TT and FF, one corner a session, on extracted wires of the ``func`` constraints without their driving cells
   * - ``LEVEL_ss.latency`` and the same for TT and FF
     - Mean register arrival of ``core_clk`` behind an ideal edge at the clock pin, in ps (see `Clocks`_)
   * - ``LEVEL.v``
     - Routed netlist without power pins and without fill and tap cells
   * - ``LEVEL.spef``
     - Parasitics extracted from the routed database with the platform's rules
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode as the layout tool reads them, written out whole
   * - ``LEVEL.pins.csv``
     - Every signal pin with its direction, layer, edge and position

The netlist has no power pins, because the slice has one always-on supply pair and the simulation models of the SRAMs and clock gates (``macros/``) and of the cells, as the project builds them from the kit's Liberty views, have no supply ports.
A netlist with power pins would not elaborate against them, while the timers need none.
The supply connections are in the GDS and the LEF.
Fill and tap cells are left out because they have no signal pin, no timing view and no simulation model.

The platform's extraction rules hold one model, so ``LEVEL.spef`` is the one extraction of the routed wires and serves SS, TT and FF alike, while the corner comes from the cells' Liberty views.
The SPEF is extracted by the flow from the routed database and is not the sign-off's own file.
A route with opens or shorts stops the extraction, and with it the target.

The SDC files are the project's constraints of each level and mode (``constraints/``), written out with every query resolved, so they need none of the project's scripts.
They keep the driving cells and loads, set every clock as propagated, and give each port budget against a register clock pin (``-reference_pin``) near the mean arrival.
B0 takes the constraints ``constraints/LEVEL.b0.func.sdc`` and ``constraints/LEVEL.b0.shift.sdc``.
Times are in ps and capacitances in fF, as in the kit's Liberty views.

The sizes below are those that ``make views`` wrote on run 25's layouts, in 4 min 15 s for all five revisions.
The files came to 398.6 MB for A0, 398.0 MB for B0, 199.7 MB for C0's top, 418.8 MB for D0 and 207.7 MB for E0's top (``du -sh`` gives 381M, 380M, 191M, 400M and 199M for the five folders), where MB and kB are 10\ :sup:`6` and 10\ :sup:`3` bytes.
B0's Liberty tables end at B0's 120 ps transition limit instead of 180 ps, so its Liberty files are smaller, and the same holds for C0, D0 and E0, which keep that limit.

.. list-table::
   :header-rows: 1

   * - File, A0 / B0
     - ``pme_bank``
     - ``pme_result``
     - ``pme_top``
   * - GDS, MB
     - 58.3 / 58.4
     - 34.2 / 34.3
     - 167.1 / 167.3
   * - LEF, kB
     - 26.6 / 26.6
     - 57.5 / 57.5
     - 232.4 / 232.4
   * - Liberty SS, MB
     - 0.47 / 0.42
     - 1.09 / 0.97
     - 3.78 / 3.54
   * - Liberty TT, MB
     - 0.47 / 0.41
     - 1.08 / 0.96
     - 3.70 / 3.47
   * - Liberty FF, MB
     - 0.48 / 0.43
     - 1.11 / 1.00
     - 3.65 / 3.43
   * - Netlist, MB
     - 4.24 / 4.25
     - 2.63 / 2.63
     - 1.46 / 1.48
   * - SPEF, MB
     - 54.5 / 54.6
     - 39.4 / 39.4
     - 18.9 / 19.0
   * - SDC ``func``, kB
     - 70.8 / 70.8
     - 160.7 / 160.7
     - 595.9 / 595.9
   * - SDC ``shift``, kB
     - 70.9 / 70.9
     - 161.0 / 161.0
     - 597.1 / 597.1
   * - Pin map, kB
     - 6.9 / 6.9
     - 15.7 / 15.7
     - 62.2 / 62.2

C0 and E0 hold only the top, and their partitions are B0's and D0's.

.. list-table::
   :header-rows: 1

   * - File
     - ``pme_bank``, D0
     - ``pme_result``, D0
     - ``pme_top``, C0
     - ``pme_top``, D0
     - ``pme_top``, E0
   * - GDS, MB
     - 61.3
     - 37.4
     - 167.3
     - 171.9
     - 172.0
   * - LEF, kB
     - 26.6
     - 57.4
     - 232.4
     - 232.4
     - 232.4
   * - Liberty SS, MB
     - 0.43
     - 0.98
     - 3.55
     - 3.60
     - 3.60
   * - Liberty TT, MB
     - 0.42
     - 0.97
     - 3.48
     - 3.51
     - 3.51
   * - Liberty FF, MB
     - 0.43
     - 0.98
     - 3.44
     - 3.45
     - 3.45
   * - Netlist, MB
     - 4.88
     - 2.88
     - 1.48
     - 1.66
     - 1.66
   * - SPEF, MB
     - 57.1
     - 43.0
     - 19.0
     - 21.9
     - 22.0
   * - SDC ``func``, kB
     - 72.6
     - 155.6
     - 595.9
     - 594.5
     - 594.5
   * - SDC ``shift``, kB
     - 68.6
     - 155.9
     - 597.1
     - 595.7
     - 595.7
   * - Pin map, kB
     - 6.9
     - 15.7
     - 62.2
     - 62.2
     - 62.2

The partitions' LEF, Liberty and ``.latency`` files in ``build/views/a0/`` are the same, byte for byte, as the routed partition views that the top's layout read (``build/pme_bank/views/`` and ``build/pme_result/views/``).
The same holds for ``build/views/b0/`` against ``build/pme_bank_b0/views/`` and ``build/pme_result_b0/views/``, and for ``build/views/d0/`` against ``build/pme_bank_d0/views/`` and ``build/pme_result_d0/views/``.

The A0 sets of the bank and the top, and D0's three sets, were read back into the open timer, OpenSTA's ``sta`` (version 3.1.0), each from its own revision's folder.
B0, C0 and E0 were not read back.
The script below was run from the top of the checkout as ``/usr/bin/time -v sta -no_init -no_splash -exit read_back.tcl``, once for each level, with ``$rev`` and ``$level`` set to the revision and the level.
It reads the kit's SS Liberty files (every file of ``SS_LIBS`` in the Makefile, and ``fakeram_256x128.lib`` and ``fakeregfile_128x64.lib`` from the same folder), and for the top also the partitions' SS Liberty views of the same revision.

.. code-block:: tcl

   # for each file of SS_LIBS, fakeram_256x128.lib and fakeregfile_128x64.lib
   read_liberty $file
   # the top only
   read_liberty build/views/$rev/pme_bank/pme_bank_ss.lib
   read_liberty build/views/$rev/pme_result/pme_result_ss.lib

   read_verilog build/views/$rev/$level/$level.v
   link_design $level
   read_spef build/views/$rev/$level/$level.spef
   read_sdc build/views/$rev/$level/$level.func.sdc

   report_worst_slack -max -digits 1
   report_worst_slack -min -digits 1
   report_parasitic_annotation -report_unannotated

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack at SS
     - Hold slack at SS
     - Sign-off at SS, setup / hold
     - Run time, memory
   * - ``pme_bank``, A0
     - +22.0 ps
     - +32.8 ps
     - +30.1 / +31.9 ps
     - 20 s, 0.69 GB
   * - ``pme_top``, A0
     - +23.4 ps
     - +40.0 ps
     - +38.7 / +39.0 ps
     - 8 s, 0.43 GB
   * - ``pme_bank``, D0
     - +9.1 ps
     - +18.9 ps
     - +10.8 / +18.6 ps
     - 21 s, 0.71 GB
   * - ``pme_result``, D0
     - +38.6 ps
     - +20.2 ps
     - +43.5 / +24.7 ps
     - 15 s, 0.57 GB
   * - ``pme_top``, D0
     - +26.9 ps
     - +43.2 ps
     - +42.5 / +43.1 ps
     - 9 s, 0.44 GB

Every net with a load has its parasitics.
The drivers without parasitics drive nothing.
They are nine in A0's bank (six ``INVx1`` and three full-adder carry outputs) and five in each top (the port buffers of the unread inputs ``axi_wstrb`` and ``scan_mode``).
D0's bank has nine ``INVx1`` and its result partition seven, and D0 adds every output of its unused spare cells, 648 in the bank, 372 in the result partition and 1,260 in the top.
The timer warns 30 times about the kit's three ``SIMPLE`` Liberty files, which have timing groups on output pins, and once more for each top, because the ``axi_clk`` pin has no path from ``core_clk``.
The ``axi_clk`` warning is expected, because the divider stands outside the slice.

The A0 top's setup slack lies 15.3 ps below its sign-off's, on the same path from ``u_axi.xfer_req`` to ``u_bridge.rb_wdata[30]``, and its hold slack 1.0 ps above.
The difference comes from the extraction, because the hand-off SPEF is the flow's own and not the sign-off's.
Read with the sign-off's SS parasitics (``build/signoff/pme_top/parasitics/SS.spef``) in place of the hand-off SPEF, the same script gives the sign-off's +38.7 ps and +39.0 ps.
With the sign-off's parasitics the D0 partitions give their sign-off figures too, setup and hold, and the D0 top gives +41.9 ps and +43.0 ps.
The hand-off SPEF gives less setup slack than the sign-off's parasitics on every level read here except A0's bank, where it gives 0.7 ps more.

The bank's setup slack in A0 is 8.1 ps below its sign-off's +30.1 ps, on the same path from ``bc_valid``, and here the cause is the reference pin.
The written SDC fixes the reference pin of the bank's port budgets, a register clock pin at the mean arrival, as the session that writes the views found it (``u_prefix_array.hit[104]$_SDFF_PP0_/CLK``).
That pin arrives 10.1 ps later at SS than the sign-off's choice, ``u_compare.slot0[138]$_DFFE_PP_/CLK``, and against the sign-off's pin the read-back gives +32.0 ps.
The pin is the register nearest the mean arrival in the layout tool's timer, and timers differ by a few picoseconds for each register. OpenSTA, on the hand-off netlist and SPEF without derates, puts ``hit[104]`` 4.5 ps after the mean of the bank's registers at SS and ``slot0[138]`` 1.3 ps before it.
Where your budgets must match the sign-off's, time the bank against ``u_compare.slot0[138]$_DFFE_PP_/CLK``.
The reference pins in the A0 top's written SDC arrive within 1.5 ps of the sign-off's, and D0's partitions use the sign-off's own pins (see `Revision D0`_).

Open items
----------

Release 1.3 describes every revision from run 25, and no revision is signed off in full at the top.
In run 25 the bank and the result partition give SIGNOFF PASS in A0, B0 and D0, and in run 18 the A0 and B0 partitions passed the sign-off's release bars too, which allow nothing open.
The top stands at SIGNOFF OPEN in every revision, A0 to E0, on its ir and drc checks alone, which are faults of the sign-off command and are listed in ``signoff/pending`` with reasons that begin with ``tool:``.
``make flat-ir`` stands in for the ir check and ``make nested-pins`` for the drc check, and both pass on all five revisions.
``make REV=d0 partition-budgets`` fails, because the verdict group of the result partition takes 488.3 ps against its 450 ps and the read responses of three banks (``rb_rdata``, ``rb_ack``) take 452.3 ps to 626.2 ps against 450 ps.
``make REV=e0 partition-budgets`` fails on the verdict group and on the read responses of ``u_bank0`` and ``u_bank3`` (run 26), and both groups are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Level
     - A0
     - B0
     - C0
   * - ``pme_bank``
     - SIGNOFF PASS, setup +30.1 ps at SS, hold +11.7 ps at FF
     - SIGNOFF PASS, setup +26.7 ps, hold +10.3 ps, 0.93% of the instances added or resized, none moved
     - B0's
   * - ``pme_result``
     - SIGNOFF PASS, setup +34.9 ps, hold +12.7 ps
     - SIGNOFF PASS, setup +34.8 ps, hold +7.7 ps, 0.35% added or resized, 0.014% moved
     - B0's
   * - ``pme_top``
     - SIGNOFF OPEN (ir, drc), setup +38.7 ps, hold +10.7 ps
     - SIGNOFF OPEN (ir, drc), setup +38.7 ps, hold +8.3 ps, 1.70% added or resized, none moved
     - SIGNOFF OPEN (ir, drc), setup +38.0 ps, hold +8.3 ps, 0.098% of the instances changed

The slacks are the sign-off's worst in ``func``, each revision with its own hold uncertainty (5 ps in A0, 10 ps in B0 and C0).
The B0 runs also passed the frozen check, which holds the ECO to at most 4% of the instances added or resized and 2% moved, and C0's passed it with B0's top as its start, placement frozen and the tie cell of the response ports as the only exception.
The top's worst data transition at SS is 73.5 ps in B0 against B0's 120 ps.

Hold buffers take 5.72% of the top's cell area in A0 (1,590 cells, 116.2 um²), 6.41% in B0 and C0 (1,845 cells, 131.1 um²) and 5.94% in D0 and E0 (1,977 cells, 139.0 um²), against the specification's limit of under 8%.
Since run 18 the top's hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (RVT), which the flow bars elsewhere.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision
     - Figure in run 25
     - Cause, and what stands in
   * - The top's static IR drop in the sign-off
     - A0, B0 and C0
     - 3.82% on ``VDD`` and 4.30% on ``VSS`` against 1.2%, at ``u_result`` (D0 and E0: 1.75% and 1.96%)
     - The check puts each partition's whole power on one node at the instance's centre, a fault of the command. ``make flat-ir`` stands in (see `Supplies and IR drop`_)
   * - The top's DRC rule M4.W.3
     - A0 to E0
     - 3,510 (A0), 3,614 (B0), 3,718 (C0), 3,304 (D0) and 3,304 (E0) markers in the 232 windows that the check draws
     - The top's DRC draws the SRAMs nested in the partitions' GDS without their LEF pins, so the partitions' via landings on the SRAM supply rails stand alone, a fault of the command. ``make nested-pins`` stands in, and it passes on A0 to E0. The partitions' own DRC passes in A0, B0 and D0
   * - Timing views extracted without coupling capacitance
     - A0 and B0
     - about 1 ps of the bank's insertion delay at SS
     - The session that writes the Liberty views hands the timer no couplings (none in the bank's SS session, against 350,086 in its SPEF). The netlist and SPEF carry them, so time the slice from those where the margin matters

The sign-off's drc does not check the whole die.
On ASAP7 it runs the deck on a random sample of the die's 10 um windows, 37 of the 182 windows of each partition and 232 of the top's 1,160, in every revision, and its report says so.
Four other draws on run 18's layouts (``--seed`` 11 to 14) found no judged marker at either partition in A0 or B0, and at the top only the known M4.W.3 class, 3,606, 2,664, 3,024 and 2,886 markers, every one on a nested SRAM supply pin.
Over those four draws and the sign-off's own draw on run 18's layouts, 96 of the bank's 182 windows, 89 of the result partition's 182 and 576 (574 in B0) of the top's 1,160 were checked at least once.
On run 25's tops, two more draws (``--seed`` 41 and 42) bring the windows checked at least once to 471 of the A0 top's 1,160 and 466 of the D0 top's, and one more draw (``--seed`` 41) to 366 on the B0 and C0 tops, 365 on run 26's E0 top, and 60 and 59 of 182 on the D0 bank and result partition. Every judged marker at the tops is an M4.W.3 marker on a nested SRAM supply pin, and the D0 partitions have none.

In run 25 ``make layout-checks`` passed 22 of 22 steps on A0, the self-tests included, ``make REV=b0 layout-checks`` 12 of 12 on B0, and ``make REV=c0 layout-checks`` 15 of 15 on C0, the chain order against B0 and its self-test included.
``make REV=d0 layout-checks`` passed 16 of 17 steps on D0 and ``make REV=e0 layout-checks`` 15 of 16 on E0, where partition-budgets failed.
Their steps are the scan shift through all 24 chains of the routed slice, flat timing across the levels, the floorplan and cell targets of every level, the partitions' clock insertion delays, the SRAM power, the nested SRAM pins and the flat IR drop.
Flat timing in ``func`` gives the following worst slacks, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
   * - A0
     - +38.3 ps
     - +8.3 ps
   * - B0
     - +38.3 ps
     - +3.3 ps
   * - C0
     - +37.6 ps
     - +3.3 ps
   * - D0
     - +14.0 ps
     - +6.4 ps
   * - E0, run 26
     - +3.5 ps
     - +6.4 ps
