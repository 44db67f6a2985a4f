Run records
===========

Each row is one run that decided something, with its record.
Timing is at SS (0.63 V, 100 C) with scan flops, clock gates, 5% OCV, 10% on the SRAMs and the specification's uncertainty, on ideal clocks and placement parasitics.
Hold is the worst hold slack on ideal clocks.
No level has been routed yet, so overflow and DRC counts are not measured.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 10 10 10 12 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cell area (um2)
     - Record
   * - 01
     - bank
     - synthesis
     - 
     - 
     - 
     - 
     - `01 Synthesis and sizing`_
   * - 02
     - bank
     - detailed placement
     - -8.5
     - -160.4
     - +30.3
     - 
     - `02 First placement of every level`_
   * - 02
     - result
     - detailed placement
     - +74.0
     - 0
     - +27.2
     - 
     - `02 First placement of every level`_
   * - 02
     - top
     - detailed placement
     - -540.7 (pb_clk)
     - -85,335
     - +28.1
     - 
     - `02 First placement of every level`_
   * - 03
     - all
     - RTL, mutation run
     - 
     - 
     - 
     - 
     - `03 Bench on the RTL as the mutation run reads it`_
   * - 04
     - top
     - detailed placement
     - -428.9 to -0.4
     - -20,375 to -0.4
     - +33.6
     - 2,864.4
     - `04 Pass-through bus and verdict port at the top`_
   * - 05
     - bank
     - detailed placement
     - 0 (+52.2)
     - 0
     - +30.4
     - 4,867.8
     - `05 Placement at commit 1359adf`_
   * - 05
     - result
     - detailed placement
     - 0 (+76.5)
     - 0
     - +29.7
     - 3,097.7
     - `05 Placement at commit 1359adf`_
   * - 05
     - top
     - detailed placement
     - -0.4 (pb_clk)
     - -0.4
     - +33.6
     - 2,864.4
     - `05 Placement at commit 1359adf`_

   * - 06
     - result
     - detailed placement
     - 0 (+77.7)
     - 0
     - +24.7
     - 
     - `06 Result partition outline at 54%`_

.. _01 Synthesis and sizing: 01_synthesis_sizing.rst
.. _02 First placement of every level: 02_first_placement.rst
.. _03 Bench on the RTL as the mutation run reads it: 03_mutation_read.rst
.. _04 Pass-through bus and verdict port at the top: 04_top_pass_through.rst
.. _05 Placement at commit 1359adf: 05_placement.rst
.. _06 Result partition outline at 54%: 06_result_outline.rst
