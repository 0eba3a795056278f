r38: main with the lead check and the new adjustments
=====================================================

Main at 31b59e8 carries the SRAM lead check of r36 and the global-route adjustments of r37.
``make global-route`` rebuilt the tree and the global route from r34's placement (8 threads),
and ``make route`` then started the detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r38
   * - clock tree: WNS / TNS / hold (ns)
     - -0.36 / -3.55 / +0.10
     - -0.43 / -4.42 / +0.10
   * - SRAM clock pins at slow, placement parasitics (ns)
     - 1.701 to 2.181
     - 1.701 to 1.879
   * - global route: overflow rounds, route time
     - 21, 12 min
     - 12, 3 min 24 s
   * - slew / capacitance misses before and after repair
     - 568 / 206, 388 / 91
     - 120 / 91, 42 / 40
   * - nets over the antenna ratio, first round at global route
     - 1,169
     - 1,124
   * - global route: WNS / TNS / hold (ns)
     - -11.06 / -6,080.72 / -2.25
     - -2.11 / -69.17 / +0.04
   * - utilization after global route
     - 61%
     - 60%

The worst path is a single weak gate on a long wire in the sequencer, one of the 42 slew misses
left after repair::

     1    0.26    5.02    4.16   10.98 ^ u_core.u_group_sequencer.c17024/Y (sg13g2_a221oi_1)
     1    0.06    1.69    2.53   13.52 v u_core.u_group_sequencer.c17025/Y (sg13g2_o21ai_1)
    ...
                  0.21    0.10   15.59 v u_core.u_group_sequencer.walk_record_start[3]$_DFF_PN0_/D
                                 -2.11   slack (VIOLATED)

Below it come the clock gate enables of r37 (-0.72 ns from ``g_lane[3].select[6]`` to the
packet gates). The setup repair at global route takes only the worst endpoint each pass
(``-repair_tns 0``), so the TNS of -69 ns is spread over endpoints it did not try.

The global route does not meet the -0.1 ns aim. The detailed route was started anyway, since the
route count at Metal2 0.5 is the open question of r37, and the slew misses and the ICG paths
are for the ECO and the next tree and RTL changes.

Detailed route
--------------

``flow/detail_route.tcl`` converged in 3,289 s (8 threads), with these counts per iteration
(``route/iterations.txt``)::

    64999 22712 21203 1183 123 95 65 50 49 49 33 32 32 4 4 3 3 2 2 2 1 1 0

r30 at Metal2 0.65 gave 61,803 and 14,769 in its first two iterations and 0 after 22, in
73 minutes. So the wider Metal2 share at global route costs about 8,000 violations in the second
iteration and one iteration in all, and the route is 18 minutes shorter. ``check_antennas`` on
the routed database finds 270 nets over the ratio (293 pins).
