r25: corner-turn macros turned against the west core edge
=========================================================

In r21 and r24 the corner-turn macros stood upright and stacked at mid height in the west strip
(R0 above MX), which left about 250 um of the strip for upright wires. Global routes went long
ways round them, and the detour nets set the global-route setup figure (-5.01 ns) and the
detailed route's violations. r25 turns both macros by 90 degrees and stands them against the
west core edge at mid height, ``u_sram_0`` R90 above ``u_sram_1`` MYR90, 40.32 um from the edge
and 18 um apart. Their pin edges face east into the strip, and about 505 um of the strip's width
is now free beside them::

    u_core.u_corner_turn.u_sram_0.u_macro R90 from (395.52, 2090.34) to (514.30, 2506.98)
    u_core.u_corner_turn.u_sram_1.u_macro MYR90 from (395.52, 1655.64) to (514.30, 2072.28)

The 40 um between the macros and the core edge is a hard blockage, so it carries only the wires
of the LD pads behind the macros. Turned, the macros' Metal4 supply pins run east to west, so
they get a grid of their own with Metal5 stripes running north to south (2.2 um, a pair every
20 um), joined to the TopMetal2 stripes that cross them. pdngen takes a stripe's direction from
its layer when the stripe is defined, so ``flow/pdn.tcl`` declares Metal5 vertical for that one
definition and sets it back before the grid is built. Every one of the 104 supply pin shapes of
each macro has a Metal4 to Metal5 via, and the grid check of ``make ci-checks`` finds every shape
on VDD and VSS connected. The floorplan check now requires R90 above MYR90, every signal pin on
the east edge, 40 um to the core edge and the pair's centre within the middle gap's half height
of the array's middle. The bank rules are unchanged, and ``make check-floorplan-negative`` still
fails on a rotated bank.

The run used commit 924e67c on the RTL of ee692ab, 4 threads, from synthesis to global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 and r24
     - r25
   * - placed, WNS / TNS (ns)
     - -0.51 / -7.3
     - -0.58 / -29.9
   * - clock tree, WNS / TNS / hold (ns)
     - -0.31 / -3.3 / +0.10
     - -0.37 / -3.6 / +0.10
   * - global route, rounds to clear overflow
     - 19
     - 6
   * - global route overflow
     - 0
     - 0
   * - global route, setup WNS / TNS (ns)
     - -5.01 / -1,404.78
     - -1.04 / -246.57
   * - global route, hold WNS (ns)
     - -1.68
     - -0.37
   * - area after global route (um2, cells and macros)
     - 6,796,801
     - 6,785,068

Stage times on 4 threads: global placement 371 s, detailed placement with repair 207 s, clock
tree 423 s, global route 271 s (routing itself 1 minute 45 seconds). The congestion table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         2024002        599016           29.60%             0 /  0 /  0
    Metal3         2629206        705152           26.82%             0 /  0 /  0
    Metal4         2397966        370674           15.46%             0 /  0 /  0
    Metal5         3013068        173336            5.75%             0 /  0 /  0

The worst setup path at global route no longer runs through a detour net. It is logic depth
inside the group sequencer, from ``bus_quiet`` to ``g_group[15].cursor_row[4]`` through about 40
cells, none of whose nets carries more than 0.08 pF. Eight groups' ``cursor_row[4]`` share it.
In r21 the worst path had a ``sg13g2_nand2_1`` driving 0.67 pF with a 6 ns slew. At placement
the worst endpoint was ``walk_duplicate`` of the sequencer (-0.58 ns from ``walk_packet[12]``),
and after the tree ``word_member[1]`` (-0.37 ns from ``word_valid``). The worst hold path at
global route is ``g_member[27].read_pointer[0]`` to ``rd_addr[0]`` (-0.37 ns). The clock tree's
source latency still reaches 3.72 ns at bank 6's write data registers, against the limit of
3.5 ns.

Antenna repair at global route found 1,116 violations in its first round and inserted 1,583
diodes in three rounds, after which none was left. That is close to r24, whose repair inserted
1,318 diodes in three rounds on the old floorplan.

Detailed route
--------------

The same detailed route stage (one round, 8 threads, 3,157 s, run beside sign-off) was run on
this global route afterwards. It ended with 72,533 violations against 73,644 on the old
floorplan, and ``check_antennas`` reported 233 nets. The first round's count is thus not set by
the west strip: in r24's report the violations are spread over both strips, about 90% of them
Metal2 shorts and spacing, most between signal nets. From 122,624 after the router's first
iteration to 72,533 after its second, the router was still converging when it was stopped. GDS and sign-off were not run on
this floorplan.

Not run: the ECO stage, GDS and sign-off, so extracted timing is not known for this floorplan.
The slew and capacitance misses of r24 were not measured at global route.
