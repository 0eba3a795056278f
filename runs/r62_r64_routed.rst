r62 and r64: the mended RTL routed, through the antenna stage and the ECO
=========================================================================

Runs of 2026-12-26. Both have the RTL of b5f5e02 (the mended sequencer) and r61's synthesis,
floorplan, scan, grid, placement and tree (hard links to r61's checkpoints); every stage ran at
8 threads, the two runs side by side on the machine's 15 cores.

- r62 keeps its global route stage database of 6475509 (Metal2 kept off by half) and its SRAM
  lead and global repair stages of dc57f06 (Metal2 at 0.3), runs/r62_r63_west_strip.rst. From
  there on it ran the flow of 656c1c9. A rebuild from the checkout differs from r62 in the
  global route stage's repairs.
- r64 runs the whole flow of 656c1c9 from r61's tree database, so the checkout rebuilds it.

Routing stages
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r62
     - r64
   * - global route stage
     - (6475509) -5.864 ns after its second repair
     - 34 min: -0.88 ns, TNS -16.93 ns, hold +0.05 ns after its repairs and antenna diodes
   * - SRAM lead
     - bank 5 leads by 0.916 ns (1.3 ns asked)
     - 11 min; bank 5 leads by 0.903 ns, every other SRAM by 1.037 ns or more
   * - global repair
     - -0.576 ns, TNS -0.81 ns, hold +0.080 ns (SMISO)
     - 21 min: -0.61 ns, TNS -1.09 ns, hold +0.06 ns (SMISO, the SPI output budget path)
   * - detailed route
     - 110 min, 26 iterations: 107,010, 56,356 and 52,980 violations after the first three
       (nearly all Metal2 shorts: 44,522 of the first 107,010), then down to 5 by the 20th;
       stopped at 1 (a Metal3 short of the member tracker's net _62992_ to VSS at
       (806.78, 2812.22) um); 791 nets over the antenna ratio
     - 117 min, 23 iterations: 107,621, 57,981, 54,281, then 3,200 at the fourth; 0 after the
       23rd
   * - antenna stage
     - 75 min, 3 rounds (1,571, 74 and 13 diodes added; 497, 12 and 2 taken out again, one
       kept for each gate); each round's route ended at 0 violations, the Metal3 short gone in
       the first; 1 net over the ratio left, 3 nets over the fanout limit with the diodes aside
     - 3 rounds (96 and 14 diodes added in the second and third)

The first three iterations of the detailed route (rip-up of every net) took 75 of r62's 110
minutes and cleared only half of the first pass's violations; the fourth, which rips up only
nets at a violation with raised costs, took the count from 52,980 to the low thousands in a few
minutes. r55, at half Metal2, had read 75,908, 27,361 and 24,362 in its first three and took 61
minutes in all.

ECO of r62
----------

The ECO's first session read r62's antenna database on its own extraction: -0.64 ns, TNS
-14.86 ns, hold +0.07 ns, 79 slew and 43 capacitance misses (6,075 diodes aside). Its clock trim
took out six delay buffers (clock_delay_49, _14, _64, _24, _34 and _48: every branch's mean then
estimated between 2.989 and 3.099 ns); its repair resized 28 cells, swapped pins on 23, added 3
buffers for slew and capacitance and 18 hold cells, and moved 9 resized cells over 10 um;
116 nets routed again, 0 violations after the route.

Its second session repaired antennas on that route in 2 rounds (135 and 6 diodes added, 18
and 2 taken out again), each route at 0 violations, 0 nets over the ratio, 3 nets over the
fanout limit with the diodes aside. On its own extraction after the route: -0.63 ns, TNS
-4.31 ns, hold +0.09 ns; the guard kept the result (-0.64 ns before). The sessions took 66 and
55 min.
The worst endpoints are CLK paths: the deskew writer's ev_addr[3] (-0.63 ns), group 13's
position clock gate enable (-0.47 ns) and the sequencer's walk_record_start[5] and [0] (-0.38,
-0.32 ns); SMISO now reads +0.27 ns. Slew misses that remain besides the output pads (whose
limits sign-off judges by the board load, [[timing.macro_pin]]): the reassembly buffer's net
at c11615/Y and wire20590, 2.65 ns against 2.51 ns, and others within 0.14 ns.

Final database and GDS of r62
-----------------------------

The final stage (29 s) wrote r62's database, DEF, netlist and abstract; the stream with seal
ring took 43 s and the fill 209 s (4 workers). The picture in the README (runs/routed.png) is
this database. A ``make picture`` on r62's folder without ``-o`` then started to
build r62's floorplan, scan and grid again (new files in r62's folder from the same inputs;
stopped in global placement before it wrote); nothing after them, and no file that the final
database or sign-off reads, was touched, and r61's and r64's copies stay as they were.

Sign-off on r62's final database (``--only``)
---------------------------------------------

signoff 1.6d, 2026-12-26, on r62's final database and r61's synthesis netlist (the same RTL).

- rtl (``--only rtl``, 290 s): 6 of 7 items pass; the seventh asks to remove the pending row
  keatite_vcat:rtl, since nothing fails under it. The row is removed. Compared with TEST = 0 and
  SCAN_EN = 0.
- slack (``--only slack,electrical,clocks``, 530 s): 38 of 39 items pass. Setup at slow in func
  mode -0.445 ns on 8 of 47,158 endpoints, 1.404 ns in all; worst hold +0.113 ns. The worst
  path runs from the sequencer's pipe_valid[0] (clocked at 3.154 ns, east free branch) through
  bank 4's select logic to the deskew writer's ev_addr[3]; its last stage, the a22oi_1
  ``c1479`` with 2.08 ns of output slew, takes 1.64 ns of the path. The ECO's repair had not
  changed it.
- electrical: 13 of 19 items pass. Slew at slow, in each mode: 31 pins over 2.507 ns, worst
  2.642 ns at the reassembly buffer's c11615/Y and wire20590/A (the flow's extraction read the
  same net at 2.65 ns). Capacitance: 3 pins over at slow, worst the corner-turn SRAM 0's output
  A_DOUT[12] at 80.18 fF (limit 64 fF; 72.29 fF at typ) and the member tracker's
  decode_data[25] register at 309.4 fF (limit 300 fF). Fanout passes; 40 pad pins that face the
  board are judged by sign-off's own rule.
- clocks: 22 of 22 items pass (747 s).

The project's insertion delay check (scripts/insertion_delay.tcl, ``make insertion-delay``,
53 s a corner) on sign-off's SPEF of that run: CLK insertion at slow 3.456 ns at most (limit
3.5 ns), 1.258 ns at least, mean 3.027 ns; branch means 2.989 (east gated) to 3.098 ns (west
gated), the west gated branch's latest register at 3.456 ns. At fast: 1.640 ns at most, mean
1.388 ns. Every SRAM's clock leads its capture registers by 1.162 ns or more at slow (bank 3;
0.8 ns asked) and by 0.487 ns or more at fast (bank 5; 0.35 ns asked). Both corners pass. The
pending row insertion-delay-slow is removed.

Other own checks on r62's final database (``make`` with the final database kept by ``-o``):

- utilization: 47.0% of the free core area (limit 70%); cells and macros cover 61.4% of the
  core. Pass.
- check-sources: the 14 feed points of power.sources on 4 nets each lie on a shape of their
  net. Pass.
- check-scan-final: 22,957 scan flops, all on the 32 chains, one clock domain each (CLK chains
  up to 778 flops, LCLK 562, SCK 51). Pass.
- scan-flush on the final netlist: 30,784 samples over 962 cycles. Pass.
- reset-sim-netlist on the final netlist: 424 cycles checked. Pass.
- io-budget (scripts/io_budget.tcl, func SDC) on sign-off's SPEF of each corner: every part adds
  up. Slow: line bus setup +4.089 ns (LD[27]), hold +0.423 ns (LD[9]); system bus setup
  +0.775 ns (SD[31]), hold +2.270 ns (SGRP[3]); SMISO setup +0.268 ns; SMOSI hold +0.559 ns.
  Fast: line hold +0.666 ns, system hold +0.107 ns, SMOSI hold +0.225 ns.

The grid-feed-points tool row, tried again: sign-off's grid check (``--only grid``, 269 s) on
r62's final database with the west VDD feed point of power.sources moved to TopMetal2 (100.0,
2237.0), in the die edge where nothing is drawn (a configuration copied outside the
repository), passed 11 of 11 items again; the row stays, and make check-sources stands in.

Not run on r62 at this record's commit: the full sign-off; sign-off's drc, lvs, routing,
antenna, ir, equiv and gatesim, and grid on the committed configuration; the own electromigration and nwell checks (they read
sign-off's currents and a full GDS deck run).
