r26: full sign-off run on the routed GDS, both modes
===================================================

Commit 9b98520 (flow and sign-off configuration), RTL of ee692ab, floorplan of r24. The chip was
rebuilt from the checkout on a new machine: ``make THREADS=8 global-route``, ``make THREADS=11
route``, ``make -j3 THREADS=8 GDS_THREADS=8 gds views``, then
``signoff run signoff/keatite_vcat.toml -j 3 --record`` and ``make -k -j3 own-checks``.

Changes from r24
----------------

- The final stage moves the pad row's supply pins from the four nets that abutment creates
  (``IO_CORNER_NORTH_WEST_INST.vdd_RING`` and the like) onto VDD, VSS, IOVDD and IOVSS (1,060
  pins). Before, sign-off's grid check refused the feed points, since the pads' own nets had none.
- ``power.sources`` feeds VDD and VSS at the pad end of each pad strap, and IOVDD and IOVSS at the
  bond pin of each pad supply cell.
- The 40 output pads' bond pins are listed under ``[[timing.macro_pin]]`` for the 10 pF board load.

Synthesis to global route repeated r24 to the last digit (0 overflow, setup WNS -5.01 ns, TNS
-1,404.78 ns on global-route parasitics). The detailed route (2,415 s on 11 threads) ended with
73,644 violations, as in r24.

Sign-off
--------

The run completed in 3 hours 23 minutes with three parallel jobs. r24's run was stopped by the
out-of-memory killer; here the main process of the run peaked at 24 GB, beside DRC decks of up to
10 GB each. A detailed route of run r25 that ran beside it was killed by the same killer after
2,069 s and was run again once memory allowed.

::

    SIGNOFF FAIL keatite_vcat (not signed off): 19 passed; failed: grid, routing, ir, drc, lvs;
    open: size, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r26
   * - grid, ir
     - pass on every supply item; they fail only on their pending rows, which are now removed.
       Static drop 0.75% on VDD and 1.67% on VSS (20.0 mV), limit 3%
   * - routing
     - 50,957 router violations (28,993 Metal2 shorts, 18,693 Metal2 spacing), 24,344 traced shorts
   * - drc
     - 14,047 markers, 17 of 20 rule items fail (M2.b 13,421), fill coverage under 25% in some
       800 um windows, TopVia2 width and space at the pad straps (47)
   * - lvs
     - 21 of 22 items pass; 5,261 shorts, VDD to VSS among them
   * - antenna
     - 195 nets, worst ratio 763.78
   * - electrical
     - 592 pins over slew at slow (worst 9.70 ns), 196 over capacitance, 97 clock gate buffers at
       fanout 16; the output pads pass under ``[[timing.macro_pin]]``
   * - slack
     - setup -7.93 ns (slow), hold -0.64 ns (fast), removal -0.26 ns, shift-mode SMISO setup
       -4.02 ns, SD output hold -2.86 ns
   * - clocks
     - CLK port registers spread 0.78 ns, clock slew 579 ps at typ
   * - size
     - 102,770 cells against 96,000
   * - power
     - 129.3 mW (clock 49.0 mW, pads 32.6 mW)

Passed: lock, design, structure, bench, crossings, equiv, placement, coverage, parasitics,
corners, gatesim, power, constrained, exceptions, sdc, macros, rtl, mutants (28 of 30, 17 of 20
in control logic) and goals. The figures went to runs/signoff.csv.

Own checks
----------

Scan rules (32 chains, 22,006 flops), scan flush of the routed netlist (29,696 samples over 928
cycles), reset simulation on the RTL and the routed netlist (424 cycles), utilization and the new
feed point check (14 points on 4 nets) pass. CLK insertion delay at slow is 4.89 ns (limit
3.5 ns), as in r24. Electromigration on sign-off's currents now runs: one TopVia2 cut of the west
VSS pad strap, at (345.75, 1442.05) um, carries 10.15 mA against 10.0 mA. The I/O budget is
unchanged from r24 (line input hold -0.144 ns at slow, SMOSI hold -0.006 ns at fast).

Diagnosis
---------

Routing, drc, lvs and antenna all come from the route that stops after its second iteration.
r21's note that the route was far from converging was read from two iterations only, and the
count fell from 122,193 to 73,644 between them, which is normal progress for the router. The
violations are spread over both strips and are mostly Metal2 between signal nets (r25 gives the
breakdown), and r25's floorplan changes the count by only 1.5%. The next pass lets the router run
to convergence. The TopVia2 markers and the EM miss are both at the pad straps of flow/pdn.tcl,
whose via arrays need a fix of their own.
