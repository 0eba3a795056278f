r52 decks, r53: sign-off's drc on r52's GDS, and an ECO with clock and hold trims
=================================================================================

Runs of 2026-12-24 and 25. The decks ran on r52's final GDS and database (the ECO of 9b6fc31 on
r45's antenna database, runs/r50_r52_eco_diodes.rst); the ECOs ran on r50's antenna database
(the flow of 9b6fc31, which had no final database).

Sign-off's decks on r52 (``--only drc,lvs,routing,rtl``, ``-j 2``)
--------------------------------------------------------------------

First try, with the kit's extra rules (the sign-off default): after 2 h 45 min the extra deck
(sg13g2_maximal.drc, flat, one thread) was at 19.0 GB and unfinished, beside sign-off's own
process (23.0 GB) and Magic's extraction (3.7 GB), with 2 to 4 GB of the machine's 47 GB left;
the run was stopped by hand. Its density deck finished: every layer within its global density
limits (Metal2 39.3%).

Second try with ``[decks] extra_rules = false`` (a working configuration, not committed; sign-off
prints that the extra rules were left out, as a release of over 10,000 cells also does):

- drc: OPEN, 3 of 11 items pass (the GDS holds the database's cells and wires), 6,103 s.

  - ``M2Fil.a2`` (Metal2 filler at most 5.0 um wide): 30,715 markers, e.g. at (718.08, 2082.99).
    Metal2 gap fill (b00d39a) draws each gap piece to the gap's own outline with no upper bound
    on its width; r41's GDS, before it, had no such marker. The windowed Metal2 density
    (``M2Fil.h``, 10 windows under 25% in r41) now gives no marker.
  - ``NW.b1``: 111 markers, between the corner-turn SRAMs' edge NWell and the rows beside them
    (x about 515 um); the 516 inside banks 1 and 5 of earlier runs are no longer counted. Tool row.
  - ``Pad.fR`` (recommended 7 um exit length at the bond pads): 1,063 markers, 562 on Metal2,
    96 each on Metal3 to TopMetal1, 117 on TopMetal2, at the bond pads (y = 145 um and the
    other edges). Sign-off does not count this rule at the kit's own bond pad; the flow places
    the flow platform's ``bondpad_70x70`` cell (flow/gds.py), which it counts. Not changed.
  - Front end and well decks otherwise clean; the extra rules not run.
- routing: PASS, 5 of 5 items, 6,294 s. Its strips, checked on one gcell grid, showed Metal2
  and Metal3 spacing markers in columns that did not recur on the second grid; a probe of the
  router's own checker on r52's database found 0 markers in a 40 x 30 um box on the database's
  7.2 um grid and 1 on a 5.285 um grid.
- lvs and rtl: no verdict. After 2 h of Magic's extraction (3.5 GB, still at "510000 uses")
  two diagnostic Metal2 density measurements (KLayout's Python module on the whole GDS, about
  20 GB each) were started beside the run; the out-of-memory killer took Magic and then
  sign-off's own process (22 GB), after drc and routing had printed their verdicts. No
  report.json was written. A mistake in running the machine, not a finding about the design.

The Metal2 gap fill cut to 4.98 um (r54, own count)
---------------------------------------------------

flow/fill.py now cuts the free area for Metal2 gap pieces by a lattice of 0.42 um lines at a
5.4 um pitch, fixed to the die, before it opens the pieces to the 1 um fill width, so that no
piece extends over 4.98 um in x or y. Counted by diagnostic scripts outside the repository on
fills of r52's stream GDS (``python3 flow/fill.py``):

.. list-table:: Metal2 gap fill on r52's stream
   :header-rows: 1

   * - Fill
     - gap pieces
     - gap area (mm2)
     - pieces over 5 um in x or y
     - Metal2 in six 800 um windows of the east strip (%)
   * - r52 as drawn (no cut)
     - 66,943
     - 1.284
     - 29,693 (sign-off's M2Fil.a2: 30,715 markers)
     - 29.2 to 33.0
   * - cut at 4.5 um after the opening (0ff2dc0)
     - 136,217
     - 0.856
     - 0
     - 24.3 to 25.3, under M2Fil.h's 25%
   * - cut at 5.4 um after the opening
     - 123,177
     - 0.905
     - 0
     - 24.9 to 25.9
   * - cut at 5.4 um before the opening (kept)
     - 165,283
     - 1.219
     - 0
     - 27.9 to 30.7

Not yet through sign-off's drc.

The ECO with clock and hold trims (r53, r53b, r53c)
----------------------------------------------------

New steps in the ECO, in one session after its extraction and before its repair:

- Clock trim (flow/clock_trim.tcl): delay buffers of the tree stage's balance taken out in
  front of the latest branches on extracted arrivals, nearest the tap first, while no branch
  falls below the earliest branch's mean and no capture register falls below the design's worst
  setup slack. Probe on r52's final database (slow corner): 5 removed, west free branch mean
  3.412 to 3.201 ns (estimate); further removals there were refused by two deskew writer
  registers (``ev_mfi[10]``) whose setup would fall under -0.384 ns. On r50's database the west
  free branch was not late (3.113 ns against 3.001 to 3.216 ns): 3 removed, in the channel
  branches.
- SRAM lead on extracted wires (``lead_sram_feeds 1.1``): on r50 the corner-turn SRAM 0 (1.078 ns
  at slow) was hung on the root net.
- Clock leaf split: every leaf net with one of the tree builder's dummy loads (869 clkload
  inverters with no output net) had been passed over by the tree stage's split by span, so
  channel leaves spanned up to 840 um and gave 31 clock pins 142 to 236 ps of slew at typ on r52
  (limit 150 ps; 181 to 296 ps at slow). The tree stage's split is corrected in 541c5b1 (not yet
  run); in the ECO, leaves with a pin over 0.15 ns of slew at slow were split: 24 on r50.
- Hold trim (flow/hold_trim.tcl): on r50's extraction the worst setup path (deskew writer
  ``ev_mfi[0]``, -0.67 ns) carried four hold delay cells, 2.86 ns at slow, with 1.246 ns of hold
  slack at fast before the first was taken out. 20 hold cells on failing setup paths were taken
  out, each keeping 0.05 ns or more of hold slack after its fast delay.

r53 (8 threads) was killed by the out-of-memory killer beside the first decks run. r53b and r53c
repaired, routed 236 nets with 0 violations (2,846 and 2,970 s), found 93 and 87 nets over the
antenna ratio, and crashed with signal 11 in the antenna repair (``dbInst::getBBox`` in
``RepairAntennas::setDiodeLoc``); r53c kept every buffer that the trims took out in the
database, disconnected, so destroyed instances are not the whole cause. Not traced. The ECO runs
without these steps since 04e1398; the procedures stay in flow/clock_trim.tcl,
flow/hold_trim.tcl and flow/clock_walk.tcl, out of the flow. No final database, so no timing.

Not run this session: the global repair with the diodes disconnected (f3c57b8), the tree
stage's corrected split (541c5b1), a full sign-off.
