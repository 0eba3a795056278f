r46 and r47: clock branches balanced on global routes (probes, not kept)
=======================================================================

Two probes on r44's global route database (copied, make told to keep it), 8 threads, beside
r45's detailed route. Neither reached the detailed route, and the code is not in the flow;
this record keeps what they showed.

Why
---

r44's extraction (runs/r44_feed_second_repair.rst) read the CLK tree 3.790 ns at its latest
register, against 3.625 ns on the tree stage's estimate. The clock path of r44's worst setup
endpoint shows why the west strip's free registers are late: seven delay buffers of the tree
stage's balance (0.76 ns at slow) stand in front of their tap, and the top net of their tree,
``clknet_0_clock_tap_west_free``, runs from (684, 2150) to loads at (701, 1685) and
(762, 2574) by way of x = 374 um: Metal1 to Metal4 are blocked over the corner-turn macros, so
the net's Metal4 runs west of them, about 2.5 mm of wire for 0.9 mm between its pins (0.50 pF,
0.55 and 0.69 ns for the next buffers). Every other branch read 0.1 to 0.3 ns earlier on the
extraction than on the estimate.

r46: a balance inside the global repair session
-----------------------------------------------

After the global repair stage's new route, the taps' mean register arrivals at slow on the
global route parasitics were read, and delay buffers taken out in front of late taps or added
in front of early ones (free and gated sub-branches first, then the branches; a buffer took
0.112 ns), the design routed globally again, and SRAM feeds moved up where an SRAM led its
registers by less than 1.1 ns.

.. list-table:: CLK register arrival at slow on the global routes (ns)
   :header-rows: 1

   * - Tap
     - before: mean / max
     - after the balance: mean / max
   * - west free
     - 3.806 / 4.223
     - 3.458 / 3.896
   * - west gated
     - 3.515 / 4.077
     - 3.369 / 3.868
   * - east gated
     - 3.392 / 3.709
     - 3.390 / 3.717
   * - all CLK registers
     - 3.484 / 4.223
     - 3.390 / 3.896

The global route parasitics read the tree 0.35 to 0.43 ns later than r44's extraction (latest
register 4.223 against 3.790 ns, west free mean 3.806 against 3.459 ns). After the SRAM feeds
moved and a third route, the latest register read 4.073 ns. The repair that followed stopped
at once with EST-0104 (inconsistent parasitics state), since the netlist had changed after
the global route parasitics were estimated in the same session.

r47: the balance as a stage of its own
--------------------------------------

The balance then ran in a session of its own (route, measure, edit, write), for the global
repair to route again. Its route of the same database put the detour on the other sub-branch:

.. list-table:: CLK register arrival at slow on the global routes, r47 (ns)
   :header-rows: 1

   * - Tap
     - mean / max
   * - west free
     - 3.473 / 3.721
   * - west gated
     - 3.835 / 4.265
   * - all CLK registers
     - 3.509 / 4.265

r45 and r46 routed this database in the global repair session and gave the same figures to the
last digit (-2.438 ns, TNS -16.50 ns); r47's session had the same routing commands but not the
repair session's timing settings (case analysis, false paths, dont-touch nets); why the route
changed with them was not traced. So a balance on one global route does not carry to the next: which west
tree takes the detour changes with the route, by 0.3 to 0.35 ns. r47 was stopped after its
balance, and the balance taken out of the flow.

What is kept
------------

The SRAM lead on the global route parasitics did carry: in r46 bank 5 led its registers by
0.878 ns at slow on the global routes, and by 0.824 ns on r44's extraction. The global repair
stage now hangs an SRAM higher when it leads by less than 1.1 ns at slow on its own routes
(run r48). The tree's latest register, and the detour beside the corner-turn macros, stay
open.

A further probe on the placement estimate hung every leaf or clock gate whose registers came
after 3.45 ns on the first earlier net with room: 508 cells moved, and the latest register
rose from 3.570 to 4.581 ns, since the upper nets took the added loads and wires. It is not
in the flow.
