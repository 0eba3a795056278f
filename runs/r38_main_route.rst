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

Extracted, before antennas and ECO
----------------------------------

We extracted the routed database in a session of its own (``flow/extract.tcl``, the kit's
OpenRCX rules) and timed it with both corners loaded, then ran ``make insertion-delay`` on it
with that SPEF. These are the flow's figures, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - CLK insertion max / mean (ns), limit 3.5
     - 3.081 / 2.408
     - 1.569 / 1.130
   * - CLK port registers, spread (ns), limit 0.5
     - 0.368
     - 0.171
   * - least SRAM lead (ns), limits 0.8 and 0.35
     - 0.932 (bank 4)
     - 0.371 (bank 4)
   * - ``insertion_delay.tcl``
     - all passed
     - all passed

Setup is -2.92 ns (the same sequencer gate), TNS -211.45 ns, with 103 slew and 68 capacitance
misses. The clock gate enables of the member tracker read -1.72 ns, worse than at global route:
the gate takes its clock at 1.51 ns and the lane select that launches its enable at 2.78 ns,
and the 10.9 ns between them run through ``buf_1`` fanout buffers and a ``nand3_1`` of 1.85 ns.
Internal hold is -0.05 ns at fast. The system bus ports read -3.6 ns of hold here only because
SCLKO's latency mixes the two corners in one session, as the flow stages note; sign-off times
them one corner at a time.

The ECO's setup repair now works on every failing endpoint (``-repair_tns 100``), since the
earlier passes never sized these paths. The enable path itself is an RTL matter. Commit 8363b0b
clocks the packet registers by the member's state gate, with ``packet_write`` selecting between
the new and the stored packet in each lane, and clocks the sequencer's group frames on the free
clock with a hold, so that neither late signal drives a clock gate enable. The bench, coverage and
mutants pass on it (28 of 30, 19 of 20), and synthesis gives 108,133 cells (106,373 before) with
533 clock gates (597). It has not been placed or routed.

Antenna stage
-------------

``make antennas`` on the routed database (2,307 s, 8 threads, the port nets held special):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the ratio before
     - Diodes
     - Router violations after
   * - 1
     - 270
     - 420
     - 0
   * - 2
     - 22
     - 43
     - 0
   * - 3
     - 5
     - 5
     - 0

Two nets are still over after the third round: ``net36732`` at a cumulative ratio of 1,127.37
and ``reset_buffer_2274`` (to ``u_line_rx.ld_q[17]``) at 260.30, against 200. The ECO runs the
same rounds after its own route. The ECO, GDS and sign-off were not run on this route, since main
moved on to the RTL of 8363b0b, and the databases of r38 are kept outside the build folder.
