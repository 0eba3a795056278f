r19: middle gap and bands kept free of cells
============================================

In r18 the placer had packed 5,948 cells into the middle gap (66% full, the group sequencer above
all) and 3,038 into the bands above and below the bank array, and 1,196 nets within the array's
width crossed the middle gap upright. Only the spine has upright tracks there, since the banks
block Metal2 to Metal4. Commit 0debb6a puts hard blockages over the middle gap and both bands
(the clock tree stage lifts the one over the middle gap for the root buffers), lets the
legalizer reach 1 mm, and keeps repair off the nets between ports and pads. RTL of 9f4d5a2,
floorplan through global routing, 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - r18
     - r19
   * - cells in the middle gap / the bands after global placement
     - 5,948 / 3,038
     - 0 / 0 (178 tree and repair buffers in the gap after the tree)
   * - nets inside the array's width crossing the middle gap
     - 1,196
     - 90
   * - placed, WNS / TNS (ns)
     - -0.34 / -4.1
     - -0.47 / -8.0
   * - clock tree, WNS / TNS / hold (ns)
     - -0.41 / -6.5 / +0.10
     - -0.53 / -4.6 / +0.08
   * - CLK insertion, max / mean (ns, slow)
     - 3.61 / 2.65
     - 3.30 / 2.77
   * - spread of the CLK port registers (ns, slow)
     - 1.21
     - 0.25
   * - global route overflow, one extra round
     - 63,851
     - 17,287

The insertion limit and the port register spread are met again. The SRAM advance check fails:
bank 2 is 0.76 ns ahead of its registers at slow (0.8 ns needed) and banks 1, 2, 3, 6 and 7 are
0.27 to 0.34 ns ahead at fast (0.35 ns needed). Every SRAM is tapped on the register tree's root
net.

The global route of the stage did not converge. Each time the router dropped the clock tree's
non-default rule on a congested net (``GRT-0273``) it began its 50 rounds again, and after 80
minutes it was stopped. On the same database with the rules taken off, 20 rounds left 1,919
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1659239        552530           33.30%             1 /  6 / 360
    Metal3         2441864        743801           30.46%             6 /  1 / 954
    Metal4         2397081        443876           18.52%             1 /  5 / 363
    Metal5         3011049        274342            9.11%             3 /  0 / 242
    Total          9509233       2014549           21.19%            11 / 12 / 1919

Nearly all of it lies in the west strip between x = 100 and 900 um and y = 1,700 and 2,200 um,
around the corner-turn macros, which stood at the west edge in front of the LD pads and the
middle gap's mouth. The nets are the member tracker's packet clocks and enables, the FIFO data
and the corner-turn write data. Before the 20 rounds, the first pass also showed nets that join
the two channels inside the array (the reassembly buffer's bank merge and some capture
registers placed in the other bank row's channel); the rounds moved them into the spine.

Fixes tried next: the non-default rules taken off before global routing, with Metal2 and Metal3
adjustments of 0.25 and 0.2, cleared the overflow on the database of r21
(runs/r21_system_bus.rst). Moving the corner-turn macros beside bank row 3 (r22) cost 2.1 ns of
setup at placement and was dropped (runs/r22_corner_turn.rst).
