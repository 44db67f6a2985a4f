Run records
===========

Each row is one run that decided something, with its record.
Timing is at SS (0.63 V, 100 C) with scan flops, clock gates, 5% OCV, 10% on the SRAMs and the specification's uncertainty.
Runs 01 to 06 stop at placement: their timing is on ideal clocks and placement parasitics, hold is the worst hold slack at SS, and overflow and DRC are not measured.
Run 07 gives sign-off's figures on the routed layouts: propagated clocks, extracted parasitics, setup at SS and hold at the worst of SS, TT and FF, and the router's markers.
Runs 13 and 14 give the flow's own final reports (hold at FF), run 16 sign-off's figures on B0 layouts built with 4 threads, runs 17 and 18 sign-off's figures of A0 and B0 from clean rebuilds, with B0's 10 ps of hold uncertainty in the B0 rows, run 19 those of A0, B0 and C0, with B0's constraints in the C0 row, runs 20 and 21 those of D0 at 1.1 GHz with D0's constraints, run 20 in the main build and run 21 from a clean checkout, which gave every A0, B0 and C0 level run 19's figures again, run 22 those of D0 with spare cells and run 23 those of E0, both in the main build, run 24 those of every revision in the main build, run 25 the same from a clean checkout, and run 26 those of E0 built again.
Overflow is counted after the global route's repair from run 13 on.

.. list-table::
   :header-rows: 1
   :widths: 6 9 14 9 9 8 10 9 10 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC markers
     - Cell area (um2)
     - Record
   * - 01
     - bank
     - synthesis
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `01 Synthesis and sizing`_
   * - 02
     - bank
     - detailed placement
     - -8.5
     - -160.4
     - +30.3
     - not routed
     - not routed
     - 
     - `02 First placement of every level`_
   * - 02
     - result
     - detailed placement
     - +74.0
     - 0
     - +27.2
     - not routed
     - not routed
     - 
     - `02 First placement of every level`_
   * - 02
     - top
     - detailed placement
     - -540.7 (pb_clk)
     - -85,335
     - +28.1
     - not routed
     - not routed
     - 
     - `02 First placement of every level`_
   * - 03
     - all
     - RTL, mutation run
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `03 Bench on the RTL as the mutation run reads it`_
   * - 04
     - top
     - detailed placement
     - -428.9 to -0.4
     - -20,375 to -0.4
     - +33.6
     - not routed
     - not routed
     - 2,864.4
     - `04 Pass-through bus and verdict port at the top`_
   * - 05
     - bank
     - detailed placement
     - 0 (+52.2)
     - 0
     - +30.4
     - not routed
     - not routed
     - 4,867.8
     - `05 Placement at commit 1359adf`_
   * - 05
     - result
     - detailed placement
     - 0 (+76.5)
     - 0
     - +29.7
     - not routed
     - not routed
     - 3,097.7
     - `05 Placement at commit 1359adf`_
   * - 05
     - top
     - detailed placement
     - -0.4 (pb_clk)
     - -0.4
     - +33.6
     - not routed
     - not routed
     - 2,864.4
     - `05 Placement at commit 1359adf`_
   * - 06
     - result
     - detailed placement
     - 0 (+77.7)
     - 0
     - +24.7
     - not routed
     - not routed
     - 
     - `06 Result partition outline at 54%`_
   * - 07
     - bank
     - routed, signed off
     - +62.0
     - 0
     - +3.4
     - 15
     - 0
     - 5,023.1
     - `07 Routing and the first whole sign-off of every level`_
   * - 07
     - result
     - routed, signed off
     - +35.9
     - 0
     - +13.8
     - 674
     - 0
     - 3,163.0
     - `07 Routing and the first whole sign-off of every level`_
   * - 07
     - top
     - routed, signed off
     - +27.6
     - 0
     - +4.9
     - 12
     - 0
     - 2,355.7
     - `07 Routing and the first whole sign-off of every level`_

   * - 08
     - top
     - routed, signed off
     - +80.1
     - 0
     - +6.1
     - not read
     - 0
     - 2,301.8
     - `08 Top sign-off on the current RTL and flat timing`_

   * - 09
     - bank
     - signed off
     - +62.0
     - 0
     - +3.4
     - 15
     - 0
     - 5,023.1
     - `09 Bank partition signed off`_

   * - 10
     - result
     - signed off
     - +35.9
     - 0
     - +13.8
     - 674
     - 0
     - 3,163.0
     - `10 Result partition signed off, and the top's supply feed points`_

   * - 11
     - top
     - signed off, open
     - +80.1
     - 0
     - +6.1
     - not read
     - 0
     - 2,301.8
     - `11 Top sign-off after both partitions passed`_

   * - 12
     - bank
     - signed off
     - +27.1
     - 0
     - +11.0
     - 46
     - 0
     - 5,044.5
     - `12 Mask-write fix, the top's grid, and the whole rebuild`_

   * - 12
     - result
     - signed off
     - +35.9
     - 0
     - +13.8
     - 674
     - 0
     - 3,163.0
     - `12 Mask-write fix, the top's grid, and the whole rebuild`_

   * - 12
     - top
     - signed off, open
     - +47.9
     - 0
     - +3.0
     - 319
     - 0
     - 2,414.7
     - `12 Mask-write fix, the top's grid, and the whole rebuild`_

   * - 13
     - result
     - global route, four outlines; kept one routed
     - +52.8
     - 
     - +8.1
     - 16
     - 0
     - 
     - `13 Result partition at its 54% start`_

   * - 14
     - bank
     - routed
     - +53.5
     - 
     - +10.1
     - 0
     - 0
     - 
     - `14 Global route overflow at the bank and the top`_

   * - 14
     - top
     - routed
     - +59.1
     - 
     - +6.5
     - 0
     - 0
     - 
     - `14 Global route overflow at the bank and the top`_

   * - 15
     - slice
     - bench and proofs, no layout
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `15 Surviving mutants proved, repeatable random runs, partition variables`_

   * - 16
     - bank B0
     - sign-off checks, 4 threads
     - +28.7
     - 
     - +9.4
     - 
     - 0
     - 
     - `16 B0 ECO at every level`_

   * - 16
     - result B0
     - sign-off checks, 4 threads
     - +35.9
     - 
     - +10.2
     - 
     - 0
     - 
     - `16 B0 ECO at every level`_

   * - 16
     - top B0
     - sign-off checks, 4 threads
     - +47.9
     - 
     - +6.5
     - 
     - 0
     - 
     - `16 B0 ECO at every level`_

   * - 17
     - bank
     - signed off
     - +30.1
     - 0
     - +11.7
     - 0
     - 0
     - 5,048.9
     - `17 Closure of A0, B0, and the whole rebuild`_

   * - 17
     - result
     - signed off
     - +34.9
     - 0
     - +12.7
     - 0
     - 0
     - 3,224.6
     - `17 Closure of A0, B0, and the whole rebuild`_

   * - 17
     - top
     - signed off, open
     - +64.9
     - 0
     - +6.9
     - 0
     - 0
     - 2,194.3
     - `17 Closure of A0, B0, and the whole rebuild`_

   * - 17
     - bank B0
     - signed off
     - +26.7
     - 0
     - +10.3
     - 0
     - 0
     - 5,061.8
     - `17 Closure of A0, B0, and the whole rebuild`_

   * - 17
     - result B0
     - signed off
     - +34.8
     - 0
     - +7.7
     - 0
     - 0
     - 3,227.2
     - `17 Closure of A0, B0, and the whole rebuild`_

   * - 17
     - top B0
     - signed off, open
     - +64.9
     - 0
     - +10.8
     - 0
     - 0
     - 2,220.9
     - `17 Closure of A0, B0, and the whole rebuild`_

   * - 18
     - bank
     - signed off
     - +30.1
     - 0
     - +11.7
     - 0
     - 0
     - 5,048.9
     - `18 Delay cells for the top's hold repair, and release 1.0`_

   * - 18
     - result
     - signed off
     - +34.9
     - 0
     - +12.7
     - 0
     - 0
     - 3,224.6
     - `18 Delay cells for the top's hold repair, and release 1.0`_

   * - 18
     - top
     - signed off, open
     - +65.9
     - 0
     - +7.9
     - 0
     - 0
     - 2,145.3
     - `18 Delay cells for the top's hold repair, and release 1.0`_

   * - 18
     - bank B0
     - signed off
     - +26.7
     - 0
     - +10.3
     - 0
     - 0
     - 5,061.8
     - `18 Delay cells for the top's hold repair, and release 1.0`_

   * - 18
     - result B0
     - signed off
     - +34.8
     - 0
     - +7.7
     - 0
     - 0
     - 3,227.2
     - `18 Delay cells for the top's hold repair, and release 1.0`_

   * - 18
     - top B0
     - signed off, open
     - +65.9
     - 0
     - +11.3
     - 0
     - 0
     - 2,161.4
     - `18 Delay cells for the top's hold repair, and release 1.0`_

   * - 19
     - bank
     - signed off
     - +30.1
     - 0
     - +11.7
     - 0
     - 0
     - 5,048.9
     - `19 Revision C0, and release 1.1`_

   * - 19
     - result
     - signed off
     - +34.9
     - 0
     - +12.7
     - 0
     - 0
     - 3,224.6
     - `19 Revision C0, and release 1.1`_

   * - 19
     - top
     - signed off, open
     - +65.9
     - 0
     - +7.9
     - 0
     - 0
     - 2,145.3
     - `19 Revision C0, and release 1.1`_

   * - 19
     - bank B0
     - signed off
     - +26.7
     - 0
     - +10.3
     - 0
     - 0
     - 5,061.8
     - `19 Revision C0, and release 1.1`_

   * - 19
     - result B0
     - signed off
     - +34.8
     - 0
     - +7.7
     - 0
     - 0
     - 3,227.2
     - `19 Revision C0, and release 1.1`_

   * - 19
     - top B0
     - signed off, open
     - +65.9
     - 0
     - +11.3
     - 0
     - 0
     - 2,161.4
     - `19 Revision C0, and release 1.1`_

   * - 19
     - top C0
     - signed off, open
     - +65.9
     - 0
     - +11.3
     - 0
     - 0
     - 2,162.4
     - `19 Revision C0, and release 1.1`_

   * - 20
     - bank D0
     - signed off, no recorded row
     - +21.8
     - 0
     - +7.6
     - 0
     - 0
     - 5,509.7
     - `20 Revision D0, the first pass`_

   * - 20
     - result D0
     - signed off, no recorded row
     - +60.7
     - 0
     - +7.6
     - 0
     - 0
     - 3,402.0
     - `20 Revision D0, the first pass`_

   * - 20
     - top D0
     - signed off, 16 M4.S.2 markers
     - +11.9
     - 0
     - +9.2
     - 0
     - 0
     - 2,256.7
     - `20 Revision D0, the first pass`_

   * - 21
     - bank D0
     - signed off
     - +21.8
     - 0
     - +7.6
     - 0
     - 0
     - 5,509.7
     - `21 Revision D0, and release 1.2`_

   * - 21
     - result D0
     - signed off
     - +76.2
     - 0
     - +4.5
     - 0
     - 0
     - 3,374.6
     - `21 Revision D0, and release 1.2`_

   * - 21
     - top D0
     - signed off, open
     - +18.3
     - 0
     - +6.1
     - 0
     - 0
     - 2,335.9
     - `21 Revision D0, and release 1.2`_

   * - 22
     - bank D0
     - signed off, with spares
     - +10.8
     - 0
     - +6.4
     - 0
     - 0
     - 5,641.5
     - `22 D0 with spare cells`_

   * - 22
     - result D0
     - signed off, with spares
     - +43.5
     - 0
     - +10.0
     - 0
     - 0
     - 3,417.0
     - `22 D0 with spare cells`_

   * - 22
     - top D0
     - signed off, open, with spares
     - +12.8
     - 0
     - +6.3
     - 0
     - 0
     - 2,361.6
     - `22 D0 with spare cells`_

   * - 23
     - top E0
     - sign-off fails setup
     - -26.8
     - -109.2
     - +6.0
     - 0
     - 0
     - 2,361.6
     - `23 Revision E0 on spare cells`_

   * - 24
     - every level, A0 to E0
     - sign-off of every level (tops OPEN on ir and drc)
     - +7.0 (E0 top)
     - 0
     - +6.4 (D0 bank)
     - 0
     - 3,304 to 3,718 M4.W.3 at the tops
     - 
     - `24 AXI4-Lite slave and core reset mends, and every revision rebuilt`_

   * - 25
     - every level, A0 to E0
     - one make signoff from a clean checkout (tops OPEN on ir and drc)
     - +6.2 (E0 top)
     - 0
     - +6.4 (D0 bank)
     - 0
     - 3,304 to 3,718 M4.W.3 at the tops
     - 
     - `25 Clean rebuild of release 1.3, and E0's stage made repeatable`_

   * - 26
     - top E0
     - E0's stage with the mapper's cost in name order, sign-off OPEN on ir and drc
     - +7.0
     - 0
     - +8.2
     - 0
     - 3,304 M4.W.3
     - 2,341.6
     - `25 Clean rebuild of release 1.3, and E0's stage made repeatable`_

.. _01 Synthesis and sizing: 01_synthesis_sizing.rst
.. _02 First placement of every level: 02_first_placement.rst
.. _03 Bench on the RTL as the mutation run reads it: 03_mutation_read.rst
.. _04 Pass-through bus and verdict port at the top: 04_top_pass_through.rst
.. _05 Placement at commit 1359adf: 05_placement.rst
.. _06 Result partition outline at 54%: 06_result_outline.rst
.. _07 Routing and the first whole sign-off of every level: 07_route_signoff.rst
.. _08 Top sign-off on the current RTL and flat timing: 08_top_rerun_flat.rst
.. _09 Bank partition signed off: 09_bank_signed_off.rst
.. _10 Result partition signed off, and the top's supply feed points: 10_result_signed_off_ir.rst
.. _11 Top sign-off after both partitions passed: 11_top_open.rst
.. _12 Mask-write fix, the top's grid, and the whole rebuild: 12_mask_write_grid_rebuild.rst
.. _13 Result partition at its 54% start: 13_result_outline_54.rst
.. _14 Global route overflow at the bank and the top: 14_global_route_overflow.rst
.. _15 Surviving mutants proved, repeatable random runs, partition variables: 15_tests_mutants_repeat.rst
.. _16 B0 ECO at every level: 16_b0_eco.rst
.. _17 Closure of A0, B0, and the whole rebuild: 17_closure_rebuild.rst
.. _18 Delay cells for the top's hold repair, and release 1.0: 18_release.rst
.. _19 Revision C0, and release 1.1: 19_c0_release.rst
.. _20 Revision D0, the first pass: 20_d0_first_pass.rst
.. _21 Revision D0, and release 1.2: 21_d0_release.rst
.. _22 D0 with spare cells: 22_d0_spares.rst
.. _23 Revision E0 on spare cells: 23_e0_change.rst
.. _24 AXI4-Lite slave and core reset mends, and every revision rebuilt: 24_axi_reset_rebuild.rst
.. _25 Clean rebuild of release 1.3, and E0's stage made repeatable: 25_clean_rebuild.rst
