06 Result partition outline at 54%
==================================

The floorplan and scan target check, once it subtracted overlapping halos only once, showed the result partition starting at 45.8% utilization, against the specification's 54%.
Its height is fixed by the macro stack (two rule tables and two rows of register files, 235.2 um plus 11 um for pins and counter logic), and its width had been fixed by a 28 um logic column, so the utilization never set its outline.

The floorplan script was changed to take the width from the utilization at the fixed height, down to a narrowest logic column, and the partition was placed at 54%.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Utilization, floorplan to placed
     - Setup WNS (ps)
     - Trial global route
   * - 28 um logic column (run 05)
     - 61.56 x 246.24
     - 45.8% to 52.3%
     - +76.5
     - will route; 128% at (44.5, 168.7) um
   * - 54% (24 um logic column)
     - 58.32 x 246.24
     - 54.0% to 60.8%
     - +77.7
     - will not route; 164% at (43.3, 167.6) um, 7% of the die over 100%, 307 gcell edges without tracks

Timing was as good at 54%, but the area where the logic column meets the register files, already the tightest at 28 um, could no longer be routed.
The narrowest logic column stays at 28 um, and the 54% start is an open item.
A different arrangement of the register files, which would let the partition shrink, is not tried yet.
