r44: the tree with SRAM feed buffers and the global route's second repair
========================================================================

Main at 355d5d2 (tree) and d0240e2 (global route), RTL of 8363b0b, 8 threads, in a build folder
of its own. Synthesis and placement are r43's (the same inputs; the stages before the tree were
copied, and make was told to keep them), so r44 differs from r43 from the tree on:

* each SRAM's clock leaf is fed by a buffer beside its tap net's driver (355d5d2,
  runs/r43_tree_feed.rst);
* the global route stage repairs a second time after its first repair's incremental end, before
  the antenna diodes (e99b70e), and repairs setup by sizing, pin swaps and buffers only
  (d0240e2).

Tree
----

Stage time 803 s. Stage end: setup -0.80 ns, TNS -9.18 ns, hold +0.13 ns (r43: -0.43, -15.15,
+0.02). On the tree's estimate the latest CLK register is at 3.625 ns at slow (r43: 4.310 ns);
the system bus registers spread 0.057 ns.

Global route
------------

The first attempt stopped in the second repair's setup pass, at its first iteration::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (181, 395) usage=65535 limit=2800
    Error: global_route.tcl, 129 GRT-0229

A usage of 65535 is the router's count gone below zero. The pass ran the default move sequence,
whose first move removes buffers inside the incremental session; r43's same pass had removed two
buffers without the error. Since d0240e2 both setup passes use sizing, pin swaps and buffers
only. The second attempt (2,573 s):

.. list-table::
   :header-rows: 1

   * - Step
     - setup WNS / TNS (ns)
     - hold (ns)
     - slew / capacitance misses
   * - before repair
     -
     -
     - 439 / 187
   * - first setup repair, over 2,350 endpoints
     - -2.767 / -2,264.6 to -0.034 / -0.1
     -
     -
   * - after the first repair's legalization and incremental end
     - -4.097 / -195.91
     - -0.258
     - 85 / 59
   * - after the second repair and its incremental end
     - -0.431 / -8.05
     - +0.100
     - 40 / 40
   * - after the antenna diodes (stage end)
     - -1.832 / -44.57
     - -0.069
     - 89 / 50

Overflow 0; Metal2 / Metal3 / Metal4 / Metal5 used 34.2% / 28.4% / 25.9% / 9.7%; 3,188 diodes
beside the macros, then antenna rounds of 1,176, 115 and 14 nets (1,525 and 172 diodes).

The second repair takes the stage from TNS -195.91 ns to -8.05 ns; the antenna diodes then cost
1.4 ns of WNS and 36.5 ns of TNS. The stage's worst path after them runs from the writer's
``g_queue[5].head_copy[0]`` to bank 5's ``address[6]``, where bank 5's ``c20`` (``nand2_1``)
drives 0.48 pF with 4.52 ns of slew (3.18 ns). That is a slew repair for the ECO on extracted
wires; the next change at this stage is a repair after the diodes, which needs a way round
EST-0104 (runs/r43_tree_feed.rst).

The detailed route started at -1.83 ns, TNS -44.57 ns, against the aim of about -0.1 ns.

Detailed route and antennas
---------------------------

``flow/detail_route.tcl`` (reading the global route's database; the global repair stage came
after this run started) ran 22 iterations in 4,103 s, 8 threads, beside other runs, and ended at
0 violations::

    71425 26134 23360 870 113 69 58 61 56 56 37 37 7 7 5 5 4 7 2 2 2 0

The antenna stage (3,675 s) found 346, 19 and 3 nets over the ratio (571, 21 and 3 diodes), each
round's route at 0 violations, and 0 nets after the third.

Routed figures, without an ECO
------------------------------

The antenna stage's database went through the final stage (34.8 s, in a build folder of its
own, without the ECO, which the session had no time for) and the slow and fast views, whose
extraction scales the nominal SPEF per corner as sign-off does:

.. list-table::
   :header-rows: 1

   * - Figure
     - r39's route (flow extraction, r41)
     - r44's route
   * - setup WNS / TNS at slow (ns)
     - -2.75 / -1,999
     - -1.57 / -46.51
   * - hold WNS at slow / fast (ns)
     -
     - +0.24 / +0.03
   * - setup at fast (ns)
     -
     - +3.29
   * - slew / capacitance misses at slow, pads aside
     - 289 / 168
     - 43 / 11 (worst slew 6.77 ns at a reassembly buffer gate and the antenna diode beside it)
   * - CLK insertion at slow, max / mean (scripts/insertion_delay.tcl on the view's SPEF)
     - 3.357 ns (clock nets that share a cell's name missing)
     - 3.790 / 3.095 ns, max at the writer's ``g_queue[2].head[1]``
   * - SRAM lead at slow, least; at fast, least
     - 0.819 ns; 0.258 ns (sign-off's parasitics)
     - 0.824 ns (bank 5); 0.308 ns (bank 5 to ``capture[42]``, limit 0.35 ns)

The worst setup path is the global route stage's: the writer's ``g_queue[5].head_copy[0]`` to
bank 5's ``address[6]`` (-1.57 ns), then the reassembly buffer to the crossbar's
``block_bytes[59]`` (-1.18 ns) and a tracker lane select to a member's ``sq_q`` (-0.48 ns); 20
paths in the report fail. The global route stage's end (-1.83 ns, TNS -44.57 ns) was within
0.3 ns and 2 ns of TNS of the extraction, which the fitted layer values were meant to give.

Sign-off's rtl check (``--only rtl``, a copy of the configuration that names this final
database) passes: 6 of 6 items, 290 s. So does the antenna stage's database with its cells
renamed (306 s).

A repair after the diodes, in a session of its own
--------------------------------------------------

Since the global route's own session cannot repair after its antenna diodes, a script read the
stage's database in a new session (2 threads, beside the detailed route), routed it globally
again with the same layer adjustments, and repaired on those routes as the stage does:

.. list-table::
   :header-rows: 1

   * - Step
     - setup WNS / TNS (ns)
     - hold (ns)
     - slew / capacitance misses
   * - global route's database, routed again (overflow 0)
     - -2.438 / -16.50
     - -0.133
     - 56 / 46
   * - after setup repair over 1,591 endpoints, hold repair and the incremental end
     - -0.187 / -0.29
     - +0.099
     - 47 / 40

The new routes put 703 nets over the antenna ratio (783 pins), where the global route stage had
left 9; the diodes of that stage stay in, and the rest falls to the antenna stage after the
detailed route. This became the global repair stage (21744b9, flow/global_repair.tcl), whose
database the detailed route now reads; run r45 takes it through the route.

Probe: the rtl check through the global route
---------------------------------------------

The global route stage of r44 was run again from the tree's database in a session of its own (4
threads) with a database written after each step, and sign-off's rtl check ran with ``--only rtl``
on each (cells renamed as the final stage does, through a copy of the configuration that names
the database):

.. list-table::
   :header-rows: 1

   * - Database
     - rtl
   * - after the first repair and its incremental end
     - passes, 6 of 6 items, 302 s
   * - after the second repair
     - passes, 256 s
   * - the same with an antenna diode added on each of the six ``ev_member`` register outputs
     - passes, 347 s
   * - after the antenna diodes (1,710 more ``sg13g2_antennanp``, no other cell changed)
     - passes, 324 s

So the global route stage of this flow leaves the netlist that the rtl check matches. The check
on the stage's own database (with fillers) was stopped after 78 minutes without a verdict while
the machine ran four jobs, and a first run on the last snapshot was stopped after 9 minutes;
neither result is used. Where r41's mismatch came from (r39's global route still ran the default
repair sequence, which removes and clones cells; or the route, the antenna stage, the ECO or the
final stage) is to be read on r44's and r45's later databases.

Grid feed points, tried again
-----------------------------

Sign-off's grid check (``--only grid``, 234 s) on r44's final database, through a copy of the
configuration whose west VDD feed point is moved to TopMetal2 (100.0, 2237.0), in the die edge
where nothing is drawn: 11 of 11 items pass, as on r26 and r39. ``make check-sources`` passes the
14 configured points on the same database, and ``make check-sources-negative`` fails its point on
no shape. The pending row grid-feed-points stays a 'tool:' row.

NW.b1 on the routed chip
------------------------

The kit's KLayout deck, nwell table only (density, off-grid and angle rules off; 2,114 s), on
r44's final GDS (seal ring, bond pads and fill, ``make gds`` of the final stage without the ECO):
NW.b, NW.b1, NW.f1 and NW.f1.digibnd all run, and no marker. r41's 627 NW.b1 markers on r39's
GDS do not recur here; sign-off's drc on this flow's GDS has not yet run.
