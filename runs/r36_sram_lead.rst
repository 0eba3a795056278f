r36: SRAM lead checked after repair
===================================

In r34 ``scripts/insertion_delay.tcl`` failed bank 5 on the tree database: its macro was
clocked 0.738 ns ahead of ``g_bank[5].u_bank.din[3]`` at slow and 0.322 ns at fast, against
0.8 and 0.35 ns. The tree stage's own lead check had passed it. That check compared the macro
with the register that was earliest when the macro was hung, and it ran before the system bus
branch, the input branches, the reset trees and timing repair, all of which move arrivals.

``flow/cts.tcl`` (commit d2d8c00) now compares each macro with the earliest of all its input and
capture registers at the time of the check, and runs the check again after hold repair. A macro
short of 1.0 ns at slow is moved up its own tree by the shortfall, as before. The run used r34's
placed database, 4 threads. In the second pass the tree stage logged::

    u_core.g_bank\[3\].u_bank.u_sram.u_macro: leads by 0.972 ns, tapped on clock_delay_55
    u_core.g_bank\[4\].u_bank.u_sram.u_macro: leads by 0.969 ns, tapped on clock_delay_4
    u_core.g_bank\[5\].u_bank.u_sram.u_macro: leads by 0.930 ns, tapped on clock_delay_5
    u_core.g_bank\[5\].u_bank.u_sram.u_macro: leads by 0.868 ns, tapped on clock_delay_4

``make insertion-delay`` on the new tree database, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r36
   * - bank 5 lead at slow / fast (ns)
     - 0.738 / 0.322
     - 1.101 / 0.447
   * - least lead of any macro at slow / fast (ns)
     - 0.738 / 0.322
     - 1.032 / 0.425
   * - SRAM clock pins at slow (ns)
     - 1.701 to 2.181
     - 1.701 to 1.879
   * - CLK port registers at slow, spread (ns)
     - 2.777 to 3.179, 0.402
     - 2.721 to 3.019, 0.298
   * - ``insertion_delay.tcl``
     - 1 failed at each corner
     - all passed at both corners

The leads are on placement parasitics. Routed and extracted figures come with the next full
run.
