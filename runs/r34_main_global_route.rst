r34: main to global route, and nets sent round
===============================================

We ran the flow of main at 93a5e0f from synthesis to global route (``make global-route``,
8 threads), so that the r32 RTL and the r31 clock tree meet the router for the first time.
Placement and the tree behaved as in r31 and r32. The global-route stage did not.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - synthesis
     - 94 s
     -
   * - global place, stitch, detail place
     - 289 s, 11 s, 138 s
     - placed WNS -0.36 ns, TNS -4.41 ns
   * - clock tree
     - 822 s
     - WNS -0.36 ns, TNS -3.55 ns, hold +0.10 ns, 10,653 hold buffers, 61% utilization
   * - global route
     - 6,984 s
     - WNS -11.06 ns, TNS -6,080.72 ns, hold -2.25 ns

Cause
-----

The first route cleared its overflow after 21 rounds (12 minutes), with 568 slew and 206
capacitance misses before repair (r30's route: 101 and 73). Repair then ran as planned::

    before repair: 568 slew, 206 capacitance violations
        final |       0 |     249 |       63 |      0 |    50 |    +0.0% |   -0.312 | ...
    after repair: 388 slew, 91 capacitance violations

The incremental route after the repairs took 70 minutes, and the nets it routed again came back
long. We read the worst paths of ``route/global_setup.txt`` and ``global_hold.txt`` and the
guides in ``route/global.odb``. Both ends are in the member tracker, east of the corner-turn
macros, where the vertical layers are short::

     7    0.76    4.54    2.46    8.27 ^ fanout24220/X (sg13g2_buf_1)
     2    0.85   12.69    7.51   19.60 ^ u_core.u_member_tracker.g_lane[2].u_decoder.c45/Y (sg13g2_o21ai_1)
    ...
     6    0.80    0.04    0.17    2.89 ^ clkbuf_3_6__f_u_core.u_member_tracker.g_member[1].state_clk/X (sg13g2_buf_16)
     1    0.01    0.09    2.28    5.17 ^ clock_leaf_617/X (sg13g2_buf_8)

``fanout24220`` drives 8 pins inside a 324 by 480 um box, and its net has 214 guides. A clock
leaf split to 60 um carries 0.80 pF and takes 2.28 ns at the fast corner, which gives the
-2.25 ns of hold. At the Metal2 adjustment of 0.65 the router had a third of Metal2 and most of
Metal4 for all vertical wiring, and the rounds that removed the overflow did so by going round.
Metal4 was 27% used and Metal5 12%.

The antenna repair at the end of the stage found 1,169 nets over the ratio and put in 595
jumpers and 1,379 diodes (r30: 112 nets).

Fix
---

The global route stage takes Metal2, Metal4 and Metal5 adjustments of 0.5, 0.1 and 0.1
(commit 31b59e8), judged on this tree in run r37. No detailed route was started on r34.

Own check on the tree
---------------------

``scripts/insertion_delay.tcl`` on ``cts/cts.odb`` with placement parasitics failed on bank 5:
0.738 ns ahead of its registers at slow (limit 0.8) and 0.322 ns at fast (limit 0.35). That is
taken up in run r36.
