r20 and r21: system bus beside its pads, on its own clock branch
================================================================

The I/O budget sheet of r18 showed the system bus 1.299 ns short of setup at slow (SD[0]) and
0.365 ns short of hold at fast (SD[10]). Two causes were read from the paths:

* The registers, delay cells and select gates of the bus were placed apart from their pads. A
  ``sg13g2_nand2_1`` of the test select drove the wire between them and took 1.78 ns at slow.
* The tree builder clocked the bus registers 1.6 ns after SCLKO's pad at slow and 0.1 ns before
  it at fast, so a fixed delay chain could not serve both corners.

Commit ee692ab moves each register, its delay cells and its select next to the pad in the
stitch stage, builds a binary clock branch along the east edge for the 37 registers and the
SCLKO pad (15 ``sg13g2_buf_16``), tapped on the register tree, and sets ``DELAY_STAGES`` to 6.
r20 moved the cells after the scan chains had been ordered, so each bus register kept a long
wire to its old chain neighbour and its clock-to-Q rose to 1.26 ns at slow. r21 moves them
before the ordering. Both runs start from the floorplan of 0debb6a on the RTL with six delay
cells, 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure (clock tree database, placement parasitics)
     - r19
     - r20
     - r21
   * - clock tree, WNS / TNS / hold (ns)
     - -0.53 / -4.6 / +0.08
     - -0.31 / -3.4 / +0.10
     - -0.31 / -3.3 / +0.10
   * - system bus setup, slow (ns)
     - not measured (-1.299 in r18)
     - -0.166
     - +0.825
   * - system bus hold, fast (ns)
     - not measured (-0.365 in r18)
     - +0.131
     - +0.124
   * - CLK port registers, spread slow / fast (ns)
     - 0.253 / 0.143
     - 0.165 / 0.075
     - 0.165 / 0.075
   * - CLK insertion, max / mean (ns, slow)
     - 3.30 / 2.77
     - 3.74 / 2.75
     - 3.74 / 2.75
   * - SRAM advance, least slow / fast (ns)
     - 0.76 / 0.27
     - 0.94 / 0.40
     - 0.94 / 0.40

Every row of the I/O budget sheet meets its budget in r21 (doc/io_budget.rst). The SRAM advance
check passes at both corners. The insertion limit fails on 26 registers (3.51 to 3.74 ns), all
bank capture and writer queue registers at the spine ends of the two channels and at the east
end of the middle gap, where the spine has no rows for the leaf buffers. Global routing of r20
and r21 was not run, since their floorplan is that of r19.

Global route
------------

The clock tree database of r21 was then routed globally with the non-default rules taken off
every net and adjustments of 0.25 on Metal2, 0.2 on Metal3 and 0.1 above, on 4 threads. The
router cleared the overflow in 19 rounds (10 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         2022480        599323           29.63%             0 /  0 /  0
    Metal3         2629103        700994           26.66%             0 /  0 /  0
    Metal4         2397081        340967           14.22%             0 /  0 /  0
    Metal5         3011049        206631            6.86%             0 /  0 /  0
    Total         10059713       1847915           18.37%             0 /  0 /  0

Antenna repair found one net, which took 3 jumpers. On global-route parasitics the setup WNS is
-5.01 ns (TNS -1,405 ns) and the hold WNS -1.68 ns at fast. The worst paths run through nets
that the router took long ways round: a ``sg13g2_nand2_1`` of the sequencer in the west strip
drives 0.67 pF (a 4.8 mm guide for a 1.1 mm span past the corner-turn macros) with a 6 ns slew,
and two clock trunk nets near the west end of the middle gap carry 0.47 and 0.50 pF, which puts
1.2 to 1.4 ns into one branch of the tree (the hold misses of bank 6's capture registers).

A repair on the global routes was tried on a copy of the same database (``repair_design`` and
setup repair between ``global_route -start_incremental`` and ``-end_incremental``, 4 threads).
The slew repair took the estimate from -5.01 ns to -2.01 ns and setup repair to -0.995 ns, but
once the changed nets had been routed again the stage ended at -3.96 ns (TNS -926 ns, hold
-1.77 ns): a ``sg13g2_nand2_1`` of the reassembly buffer's fill path drove 0.65 pF again. Hold
repair at that point stopped with ``RSZ-3009`` on a bank capture register. The step was not
kept in the flow. The long ways round come from the west strip beside the corner-turn macros,
where only about 250 um of the strip's width is free of the macros, and the fix belongs to the
floorplan (r22 and r23 tried two places for the macros).

Detailed routing of the global route above (without that repair) was started on 10 threads and
stopped in its third round, after 1 hour 40 minutes, since it was far from converging. Pin access
and guide preparation took 10 minutes and 5.3 GB. Metal2 carries most of the violations::

    round   minutes   violations   Metal2 shorts   Metal2 spacing
    0       49        122,193      60,377          17,640
    1       33         73,644      49,255          18,963

Metal2 is the layer whose global-route adjustment was lowered from 0.35 to 0.25 to clear the
overflow, so the global route that has no overflow leaves too little room on Metal2 for the
detailed router. The next run needs the west strip freed so that the adjustments can go back up
(0.65 on Metal2 took a block of this kit to a clean route in half the time).
