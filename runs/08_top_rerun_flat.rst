08 Top sign-off on the current RTL and flat timing
==================================================

The top was rebuilt from commit 2e097e5 (reset synchronizers gating the ports from their second flop) on the routed partition views, and signed off whole with ``--record`` (26 minutes, 8.7 GB).
It passed 26 checks and failed ir, drc and levels (``runs/signoff/pme_top.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 07
     - This run
   * - crossings
     - failed: each synchronizer's first flop gated the ports
     - passed
   * - structure
     - failed: constant AXI-Lite responses
     - passed, with the responses allowed
   * - electrical
     - failed: 356 ports without a buffer
     - passed
   * - ir
     - passed, 0.77%
     - failed, 10.6% on VDD and 9.0% on VSS at ``u_result``
   * - drc
     - failed, 3,695 markers of M4.W.3
     - failed, 3,685 markers of M4.W.3
   * - setup at SS, hold at the worst corner
     - +27.6 ps, +4.9 ps
     - +80.1 ps, +6.1 ps

The IR drop grew because this run counts the partitions' power, 157.5 mW for the slice against 18.9 mW in run 07, which counted the top's own cells alone.
The top's grid is fed only at its 19 pin shapes on M7 per rail, and the worst drop sits on the result partition, which draws 62.9 mW.
The plan feeds the slice from the chip's M8 straps at a 40 um pitch; giving sign-off those feed points (``[power] sources``) and a denser M6 and M7 grid over the result partition is the next step.
The M4.W.3 markers lie at the partitions' pin edges (for example (72.94, 141.46) um, the east edge of ``u_bank0``) and belong to the top's cell; their cause is not found yet.
Both stand in ``signoff/pending``.

Flat timing (``make flat-timing``) read the three levels' routed netlists and the sign-off runs' parasitics, with each partition's SPEF at each of its instances.
The worst paths from its reports (``build/flat_timing``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func, SS
     - +46.8 (core_clk)
     - +20.4 (``pl_eop`` to ``u_ingress.lane_active[1]``)
   * - func, FF
     - +223.0 (pb_clk)
     - +6.1 (``axi_wdata[12]`` to ``u_axi.xfer_wdata[12]``)
   * - shift, SS
     - +6,174.3 (axi_clk)
     - +28.7
   * - shift, FF
     - +6,435.3 (core_clk)
     - +6.1

The summary lines of that run printed 0.0 ps, because the script read the timer's internal units; the figures above are from its path reports, and the script now reads slack in ps.
The four sessions took 18 minutes together.
With ``core_clk`` at half its period (``make flat-timing-selftest``), the fixed script reads setup -453.2 ps and hold +20.4 ps at SS and fails, as it must.
