r18: wider spine, emptier channels
==================================

Following r17, the spine was widened from 60 to 120 um (still without rows) and the channels'
density limit lowered from 50% to 20%, on the RTL of 9f4d5a2, from the floorplan through global
routing on 8 threads. The die stays 4,130 x 4,162 um; the strips give up the 60 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - r17
     - r18
   * - channel cell density after global placement
     - 27.1 and 27.2%
     - 12.1 and 13.1%
   * - placed, WNS / TNS (ns)
     - -0.68 / -19.9
     - -0.34 / -4.1
   * - clock tree, WNS / TNS / hold (ns)
     - -0.75 / -16.6 / +0.10
     - -0.41 / -6.5 / +0.10
   * - hold buffers
     - 2,552
     - 2,679
   * - CLK insertion, max / mean (ns, slow, placement parasitics)
     - not measured (3.10 / 2.60 in r14)
     - 3.61 / 2.65
   * - spread of the CLK port registers (ns)
     - not measured (0.19 in r14)
     - 1.21
   * - global route overflow (one extra round, congestion allowed)
     - 79,355
     - 63,851

Placement now meets the -0.57 ns target again, with the fill bank select into the reassembly
buffer at the top of the list. Global routing still overflows, again in cells of zero capacity
over the banks (28,637 vertical and 18,701 horizontal of the overflow listed); buffer nets, the
clock trunks and the bank buses lead the list. Neither the vertical nor the horizontal capacity
over the macros is above zero in the router's view, although only 31 Metal5 stripes of 2.2 um
cross each bank and the database holds no routing obstruction there.

The clock tree is worse: the slowest register, an SD output register (``sd_q[13]``), is at
3.61 ns against the limit of 3.5 ns, and the CLK port registers spread over 1.21 ns, so the
insertion delay check fails and sign-off's port-skew rule would fail too. A second tree with the
builder's obstruction-aware option set explicitly gave the same database, so that option is
already the default and is not the cause. Why the output registers moved late is not found yet.
The SRAMs are 0.88 to 1.18 ns ahead at slow; the fast corner was not measured, since the check
stops at the first corner that fails.

Detailed routing was not started. Open for the next run: the router's view of the macros
(Metal5 capacity), the clock trunks and the scan enable tree across the banks, and the SD
register clocks.
