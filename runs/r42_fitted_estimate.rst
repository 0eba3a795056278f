r42: main with the wire estimate fitted to extraction, placement to global route
================================================================================

Main at 7019f5c (RTL of 8363b0b, as r39) was placed and routed from synthesis in a build folder
of its own, with 8 threads, beside r41's sign-off. It differs from r39 in the flow only:

* every stage from placement on estimates wires with the layer values fitted to r39's
  extraction, per corner with sign-off's capacitance scale (6622075, runs/r41_signoff_rc_fit.rst);
* the tree stage keeps each SRAM at least 1.1 ns ahead of its earliest register at slow, where
  it kept 1.0 ns (7019f5c).

The global route stage was killed twice by the out-of-memory killer while the sign-off of r41
held 25 GB and its decks 18 GB, and was rerun from the tree's database once the sign-off's
memory fell; the figures below are from that rerun.

.. list-table::
   :header-rows: 1

   * - Figure
     - r39 (layer values of the kit's estimate)
     - r42 (fitted values)
   * - after global placement: WNS / TNS (ns)
     - -9.24 / -10,496
     - -10.17 / -13,593
   * - after detailed placement and repair: WNS / TNS (ns)
     - -0.67 / -21.86
     - -0.51 / -10.95
   * - clock tree, before repair: WNS / TNS / hold (ns)
     - -2.89 / -249.15 / -0.28
     - -1.85 / -313.68 / -0.68
   * - clock tree, stage end: WNS / TNS / hold (ns)
     - -0.46 / -12.93 / +0.08
     - -0.43 / -15.15 / +0.02
   * - CLK registers at slow on the tree's estimate (ns)
     - 2.497 to 3.165
     - 3.073 to 3.724 (east strip), mean 3.44
   * - global route: slew / capacitance misses before repair
     - 142 / 96
     - 374 / 190
   * - global route: setup repair over every endpoint (ns)
     - -0.92 to -0.30
     - -2.00 (1,957 endpoints, TNS -1,188) to -0.35, then -0.02
   * - global route, stage end: WNS / TNS / hold (ns)
     - -0.86 / -90.55 / -0.06
     - -1.81 / -249.94 / +0.03
   * - global route: overflow; Metal2 / Metal3 / Metal4 use
     - 0 after 18 rounds; 34.2% / 28.4% / 25.9%
     - 0 after 20 rounds; 34.3% / 28.4% / 25.9%
   * - global route: diodes beside macro pins; antenna rounds
     - 1,796 diodes; 1,269 nets in the first round
     - 3,188 diodes; 1,179, 782, 119, 69 nets

Reading
-------

* With the fitted values the tree's estimate puts the CLK registers at up to 3.724 ns at slow,
  over the plan's 3.5 ns, where the old values gave 3.165 ns and r39's routed wires 3.357 ns.
  The tree's delay chains and its SRAM advance were sized on wires that the old values made
  light; on the fitted values the tree needs less delay in the chains, which the next tree
  change must take out.
* Setup repair at global route now works on the delays that the routed chip will have: it
  reached -0.02 ns over 1,957 endpoints. The stage then ends at -1.81 ns: its worst path
  (tracker lane 2 select to member 2's sequence register) has a nand2_1 of the lane decoder
  into 0.28 pF, 2.62 ns of slew, after the incremental route, the antenna diodes and the
  fillers. The stage's repair runs before those steps, so the next change is a last repair
  after them, and a report after each step to tell which one loads the net.

Detailed route
--------------

The detailed route of r42 has not finished; this record gives the stages up to global route.
