01 Synthesis and sizing
=======================

The first synthesis of every level ran at the slow corner with the full RTL and ``NUM_PREFIXES`` at its planned 48, with registers kept under their RTL names, the clock gates kept and flops without a scan twin barred.
The bank came out well under the planned 28,000 cells, so ``NUM_PREFIXES`` was set to 56, the largest value the specification accepts, which brings the bank nearest 28,000.
Nothing was padded and no function was cut to reach the size.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at the first synthesis
     - Cells at commit 1359adf
     - Planned
   * - bank, 48 prefixes
     - 23,357
     - 
     - 28,000
   * - bank, 56 prefixes
     - 27,592
     - 25,838 (5,861 registers)
     - 28,000
   * - bank, 32 prefixes
     - 18,223
     - 
     - 
   * - result partition
     - 15,254
     - 15,187 (4,177 registers)
     - 18,000
   * - top, own cells
     - 3,878
     - 4,001 (1,411 registers)
     - 8,000

The bank at 56 fell from 27,592 to 25,838 while the RTL was still being finished, mostly in the register port and the suffix lookup.
Each prefix costs about 310 cells (two 32-bit gated words, four 32-bit masked compares and its share of the encoder), so no accepted value reaches 28,000.

The result partition is 15% under its estimate.
Its counters live in the register files and its hit lists in flops, which the estimate counted with more margin.

The top's own logic is half its estimate.
It holds ingress, the AXI-Lite slave and bridge, the reset synchronizers and the two 528-bit pass-through stages (1,056 flops).
Placement then adds the port buffers of 1,416 pins and 2,112 bus repeaters, so the placed top holds 16,169 cells (run 05). The limits' 16,000 cells bound the synthesized netlist, which holds 4,001.
