04 Pass-through bus and verdict port at the top
===============================================

Run 02 left the top 541 ps short on ``pb_clk`` and, once that was mended, 52 ps short on ``vd_valid``.
Four changes were needed, and each was judged at placement.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - pb_clk WNS (ps)
     - core_clk WNS (ps)
   * - 02
     - one pb_clk reset synchronizer for both stages
     - -540.7
     - +40.9
   * - a
     - a synchronizer inside each pass stage, so each reset stays in its strip
     - -74.6 (pbo_data output)
     - +61.5
   * - b
     - each pass flop put in the row of its pin, one BUFx12f repeater a bit in each channel, a synchronizer of its own for the verdict port
     - -428.9 (stage reset)
     - +139.3
   * - c
     - the stage synchronizers put in the middle of their strips
     - -231.9
     - +139.4
   * - d
     - setup repair alternated with slew repair, three rounds
     - -0.4
     - +139.4

In step a the placer had spread the east flops along their strip away from their pins, so a ``pbo_data`` path crossed 63 um of the strip.
Putting every flop beside its pin made the bus between the stages 395 um long, which the repair buffered with weak cells and one useless string of seven buffers, so the bus got planned repeaters in the four channels.
The synchronizers of the stages were then pulled towards the west reset pin, and the reset of the east stage crossed half the die; fixing them in the middle of their strips halved the miss.
The rest came from the order of repair: the slew repair put BUFx2 cells on the long reset nets after the setup repair had sized them.
A second setup repair closed the paths but broke the slew limit on 292 pins, and a third round ended with both clean but for one pin 2.1 ps over 180 ps.

The core reset synchronizer stands by the reset pin on the north edge, and it gated ``vd_valid`` on the south edge through 265 um of wire (-52 ps).
The verdict port now has a synchronizer of its own beside its pins (commit 1359adf), whose release can differ by one cycle from the core's; the verdict FIFO is held in reset by the core's synchronizer, so a verdict still never leaves while the core is in reset.
