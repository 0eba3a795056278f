r39: main with the clock gate enable change, placement to ECO
=============================================================

Main with the RTL of 8363b0b (tracker packet registers behind the state gate, sequencer frames on
the free clock; 108,133 cells) was placed and routed from synthesis with 8 threads. The tree ran
on the flow of r38; global route and ECO on 7c08944, which adds two changes before those stages:

* setup repair at global route takes every failing endpoint (``-repair_tns 100``, then a second
  pass with every move), where it took the worst one only;
* the ECO times each corner with the nominal extraction's capacitance scaled in the SPEF header,
  1.12 at slow and 0.88 at fast (``flow/spef_corner.tcl``), as sign-off does; the flow's slow
  figures on r38 came from the nominal file.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r38
     - r39
   * - after detailed placement: WNS (ns)
     - -0.36 (r32)
     - -0.67
   * - clock tree: WNS / TNS / hold (ns)
     - -0.43 / -4.42 / +0.10
     - -0.46 / -12.93 / +0.08
   * - SRAM clock pins at slow, placement parasitics (ns)
     - 1.701 to 1.879
     - 1.626 to 1.885
   * - CLK registers at slow, placement parasitics (ns)
     -
     - 2.497 to 3.165

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r38
     - r39
   * - overflow rounds, route time
     - 12, 3 min 24 s
     - 18, 4 min 28 s
   * - Metal2 / Metal3 / Metal4 / Metal5 use
     -
     - 34.2% / 28.4% / 25.9% / 9.7%
   * - slew / capacitance misses before and after repair
     - 120 / 91, 42 / 40
     - 142 / 96, 45 / 42
   * - setup repair: WNS / TNS before and after (ns)
     - worst endpoint only
     - -0.92 / -174.0 (682 endpoints), -0.30 / -0.3 (SMISO alone)
   * - nets over the antenna ratio, first round
     - 1,124
     - 1,269 (1,796 diodes)
   * - final WNS / TNS / hold (ns)
     - -2.11 / -69.17 / +0.04
     - -0.86 / -90.55 / -0.06
   * - utilization after global route
     - 60%
     - 61%
   * - stage time
     - 
     - 18 min

The setup repair over every endpoint reached -0.30 ns, but the stage ended at -0.86 ns: after
the repair, hold repair (5 buffers), legalization and the end of the incremental route rerouted
the repaired nets, and the worst paths are again weak gates on long wires, e.g. from
``u_reassembly_buffer.g_member[45].slot[0]`` to ``u_deinterleave_xbar.block_bytes[176]``, where a
``nand3_1`` drives 0.14 pF (1.56 ns) and a ``nand2_1`` 0.31 pF (2.13 ns, slew 2.88 ns). Below it
come ``pipe_valid[0]`` to the deskew writer's queue counts (-0.78 ns) and the member tracker's
lane selects to the packet registers (-0.57 ns), which are now data paths, not clock gate enables.
These are for the ECO on extracted wires; the -0.1 ns aim at global route is not met.

Detailed route and antennas
---------------------------

``flow/detail_route.tcl`` ran 19 iterations in 54 minutes (8 threads) and stopped on its stall
rule at 2 violations, both Metal3 shorts to VDD at x = 3,628 um::

    72670 25008 22798 998 100 71 69 69 32 31 20 20 5 5 5 2 2 2 2

The antenna stage's first round cleared both shorts. ``check_antennas`` found 316, 22, 2 and
0 nets over the ratio, with 538, 33 and 2 diodes, and each round's route ended at 0 violations
(42 minutes). r38 left 2 nets after three rounds.

ECO
---

``make eco`` (4,357 s, 8 threads), timed on the flow's extraction with the corner scale:

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO
     - after the ECO
   * - setup WNS / TNS at slow (ns)
     - -2.75 / -1,909.37
     - -14.44 / -6,232.19
   * - hold WNS (ns)
     - -0.16
     - +0.05
   * - slew / capacitance misses
     - 289 / 168
     - 684 / 231

On the extracted wires before the route, repair went as planned: ``repair_design`` inserted 477
buffers and resized 68 cells, setup repair over all 2,172 failing endpoints took WNS from -2.53 to
-0.22 ns (560 cells sized up, 118 pin swaps; one endpoint left), and hold repair added 86 buffers.
The ECO's route of 2,168 nets ended at 0 violations, and its antenna rounds at 110, 10, 1 and 0
nets (201, 13 and 1 diodes), each with 0 router violations.

The extraction after the route then reads -14.44 ns. The worst nets are long detours, e.g.
``net49432`` from ``wire49433`` (823, 1922) to four loads within 320 x 750 um carries 1.36 pF at
slow, with wires and guides from x = 352 to 1,864 um, and ``fanout49724`` drives 1.15 pF on the
line FIFO's write enables (LCLK, -3.78 ns). A count over the databases (nets whose wire reaches
50 um or more beyond their pins; worst overshoot):

.. list-table::
   :header-rows: 1

   * - Database
     - nets
     - worst (um)
   * - ``routed.odb``
     - 1,068
     - 642
   * - ``antennas.odb``
     - 1,075
     - 642
   * - ``eco.odb``
     - 1,344 (237 over 300 um)
     - 1,223

The antenna stage, a session of its own, adds 7 such nets; the ECO adds 269 and doubles the
worst. The ECO's own route, before its antenna rounds, added the wire: the router's total went
from 15,020,642 um after the main route to 15,626,740 um in the ECO's first iteration and
15,598,207 um at its end.

Two sessions then repeated the ECO's steps on ``antennas.odb`` up to the global route's
incremental end (the same SPEFs and repair; 1,470 nets rerouted by the global router in each),
and counted the nets whose guides reach beyond their pins:

.. list-table::
   :header-rows: 1

   * - Dirty nets' wires destroyed
     - guides over 300 um beyond the pins
     - over 700 um
     - worst (um)
   * - before ``global_route -end_incremental`` (the ECO of r39)
     - 262
     - 82
     - 1,225 (``net27049``, as in ``eco.odb``)
   * - after it
     - 93
     - 0
     - 646 (``net26896``, as in ``routed.odb``)

So the detours come from destroying the wires before the incremental end, and commit f86990a
destroys them after it, just before the detailed route. That run is r40.

The ECO now ends with a guard: it fails, and make deletes its database, when setup after its route
is more than 0.05 ns worse than before it. On r39's reports the guard fails ("setup after the
ECO (-14.44 ns) is worse than before it (-2.75 ns)"), and a report without a slack line fails it
too. No GDS, views or sign-off were made from this database.

Clock tree on the routed wires
------------------------------

``make insertion-delay`` on ``antennas.odb`` with the ECO's scaled SPEFs of that database
(``eco/before_slow.spef``, ``eco/before_fast.spef``; flow extraction, not sign-off's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - CLK insertion max / mean (ns), limit 3.5
     - 3.357 / 2.516 (latest: ``g_member[15].mfi_q[4]``, west gated branch)
     - 1.694 / 1.146
   * - CLK port registers, spread (ns), limit 0.5
     - 0.268
     -
   * - least SRAM lead (ns), limits 0.8 and 0.35
     - 0.805 (corner-turn ``u_sram_0``)
     - **0.318** (corner-turn ``u_sram_0``): fails
   * - ``insertion_delay.tcl``
     - all passed
     - FAIL, ``u_sram_0`` 0.318 ns ahead of ``address_0[5]``

The corner-turn macro ``u_sram_0`` takes its clock at 1.738 ns at slow (``u_sram_1``: 1.281 ns),
so its lead over its address registers, 0.992 ns in the tree stage's check on placement
parasitics, is 0.805 ns at slow and 0.318 ns at fast on the routed wires. The tree stage's lead
check needs either the routed margin or an earlier tap for this macro; not changed in this run.
The west gated branch is the latest (3.357 ns against r38's 3.081 ns on nominal parasitics).

r40: the ECO with the wires destroyed after the incremental end
---------------------------------------------------------------

``make eco`` on r39's ``antennas.odb`` with f86990a (4,105 s, 8 threads). The repair is the same
as r39's (477 buffers, setup -2.53 to -0.22 ns, 81 hold buffers). The ECO's route of 2,168 nets
ended at 0 violations with a total of 15,083,909 um (r39's ECO: 15,598,207 um; the main route:
15,020,642 um), and its antenna rounds went 132, 15, 0 nets with 0 router violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO
     - r39 after
     - r40 after
   * - setup WNS / TNS at slow (ns)
     - -2.75 / -1,909.37
     - -14.44 / -6,232.19
     - -5.01 / -1,925.67
   * - hold WNS (ns)
     - -0.16
     - +0.05
     - +0.03
   * - slew / capacitance misses
     - 289 / 168
     - 684 / 231
     - 162 / 111

The detours are gone, but setup after the route is still worse than before it, so the guard
failed the stage and make deleted its database. The capacitance misses left sit on buffers that
the ECO's ``repair_design`` inserted (``wire49734`` 0.80 pF, ``fanout49718`` 0.73 pF, limit
0.30), which it sized on wire-load models (EST-0027: the new nets have no parasitics in that
session). The worst path was not read, since the database is gone; the reports
``eco/after.txt`` and the SPEF stay in the build folder. Next: give the new nets estimated
parasitics in the ECO (or repair in rounds with an extraction between them), and read the worst
path of a kept database.
