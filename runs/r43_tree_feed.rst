r43: the tree's SRAM feeds, the global route's second repair, and two probes
==========================================================================

Main at d10d13e (RTL of 8363b0b; the ECO of fda4e14 and a global route with a report after each
step and a second repair after the antenna diodes) was built from synthesis in a new build folder, 8
threads, on a new machine. Placement and the tree stage repeat r42 exactly (the same inputs and
thread count): after detailed placement -0.51 / -10.95 ns, tree stage end -0.43 / -15.15 ns,
hold +0.02 ns.

Stage times: synthesis 72 s, global placement 587 s, detailed placement and repair 170 s, tree
1,034 s, global route 1,799 s until it stopped.

Tree: where the latest CLK register came from
---------------------------------------------

The tree stage balances each branch on its mean register arrival. After the balance the branch
maxima at slow, on the tree's estimate, were 3.42 to 3.57 ns. Yet the latest CLK register of the
stage's database is bank 6's capture register ``capture[20]``, at 4.310 ns. Its clock path, read
on ``cts.odb`` (slow, placement parasitics)::

    clock_leaf_12                                sg13g2_buf_8   4.308 slew 0.051 loads 6
    clkbuf_5_0__f_clock_tap_channel_b_east_free  sg13g2_buf_16  4.087 slew 0.094 loads 2
    ...
    clock_tap_channel_b_east                     sg13g2_buf_16  2.884 slew 0.035 loads 3
    clock_delay_63                               sg13g2_buf_8   2.773 slew 0.036 loads 2
    ...
    clock_delay_60                               sg13g2_buf_8   2.419 slew 0.051 loads 2
    clock_delay_59                               sg13g2_buf_8   2.125 slew 0.430 loads 4
    clock_delay_58                               sg13g2_buf_8   1.599 slew 0.345 loads 3
    clock_delay_57                               sg13g2_buf_8   1.302 slew 0.031 loads 2

Channel B's balance chain ran at 0.10 ns a buffer except where the SRAM leaves hung: the tree
hung each SRAM's leaf buffer (placed beside the macro's clock pin) straight on a chain net, so
the chain's ``buf_8`` drove the wire across to the macro. ``clock_delay_58`` and ``_59`` took
0.30 and 0.53 ns with 0.35 and 0.43 ns of slew, after the balance had measured them at 0.10 ns.

Fix (355d5d2): each SRAM gets a feed buffer beside its tap net's driver, which drives the long
wire to the leaf; the lead check moves the feed, not the leaf. The tree stage run on the same
placement (4 threads, a build folder of its own) then gives:

.. list-table::
   :header-rows: 1

   * - Figure (slow, tree estimate)
     - r43 tree
     - with the feed buffers
   * - latest CLK register
     - 4.310 ns (bank 6 ``capture[20]``, channel B east)
     - 3.625 ns (channel A west, behind 11 balance buffers)
   * - stage end: setup WNS / TNS, hold
     - -0.43 / -15.15 ns, +0.02 ns
     - -0.80 / -9.18 ns, +0.13 ns
   * - system bus registers
     - mean 3.480 ns
     - 3.330 to 3.387 ns (spread 0.057 ns)

The latest register is still over the plan's 3.5 ns: the pad to the root takes 1.04 ns and the
east strip, whose mean sets the balance target (3.25 ns), spreads 2.89 to 3.55 ns below its tap.
Read by 500 um bands of height, the east and west strips' registers have about the same mean
(3.18 to 3.39 ns) and maximum (3.25 to 3.57 ns) in every band, so the spread comes from the tree
below each sub-branch tap, not from the strip's length. On the path to an east gated register,
pad to root takes 1.04 ns (three ``buf_16`` stages of about 0.35 ns), the east tap and its gated
sub-tap 0.52 ns, and the builder's tree with the clock gate the remaining 1.7 ns. That is for the
tree's next change; r44 carries the feed buffers.

Global route: where the repaired slack went
-------------------------------------------

The stage now reports after each step (d10d13e):

.. list-table::
   :header-rows: 1

   * - Step
     - setup WNS / TNS (ns)
     - hold (ns)
     - slew / capacitance misses
   * - before repair
     -
     -
     - 374 / 190
   * - setup repair, over 1,957 endpoints
     - -2.003 / -1,188.0 to -0.019 / 0.0
     -
     -
   * - after the repair's legalization and incremental end
     - -1.677 / -180.35
     - +0.024
     - 63 / 46
   * - after the antenna diodes
     - -1.806 / -249.94
     - +0.033
     - 75 / 50

So most of the loss comes with the legalization and the incremental end, and a seventh of it
with the diodes. The second repair, placed after the diodes, stopped at its first command::

    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 155 EST-0104

The stage failed and wrote no database. Since e99b70e the second repair runs after the first
one's incremental end and before the diodes.

Probe: the rtl check on earlier databases
-----------------------------------------

r41's rtl check failed on r39's final netlist, on registers it could not match (the writer's
``g_queue[*].head`` and ``head_copy``, and ``ev_member``). The same check was run with
``--only rtl`` on a copy of the configuration that points ``files.odb`` at this run's earlier
databases:

* the scan-stitched placement: passes, 6 of 6 items, 298 s;
* the tree stage's database, with the clashing cell names renamed as the final stage does:
  passes, 6 of 6 items. Unrenamed, Yosys could not read its netlist (a cell and a net both named
  ``clock_delay_1``).

The mismatch therefore comes from a later stage than the tree. The global route's repairs of
this run cloned no gate (the Cloned column stayed 0). runs/r44_feed_second_repair.rst takes the
probe through r44's global route.

Probe: NW.b1 on the placed chip
-------------------------------

r41's GDS had 627 NW.b1 markers (PWell under 1.8 um between NWells of different nets) in a
column at x 2684 to 2691 um inside bank 5's outline. The kit's deck, nwell table only, was run on
a GDS streamed from this run's placed database (no routing, no fillers, no fill; 1,159 s): no
NW.b1 marker, and 15,900 NW.b markers, all at row gaps that the fillers close at global route.
So NW.b1 does not come from the macros' placement or the rows next to them; it comes with a
later stage's shapes, to be found on r44's GDS.
