r55, r56: the tree's corrected leaf split, the ECO in two sessions, bond pad exits, pad straps
============================================================================================

Runs of 2026-12-25. r55 is the flow from the tree stage on r44's placement (the placement's inputs
are unchanged since 9b6fc31, and its stamps match), with the tree stage of 541c5b1. r56 is the ECO
with its trims on r50's antenna database (the flow of 9b6fc31), the probe that traced the ECO's
crash. Both at 8 threads (r56 at 6). Figures are the flow's own (placement and global-route
estimates, and for r56 the flow's extraction), not sign-off's.

r55: tree stage (541c5b1)
-------------------------

The split of wide clock leaves no longer takes the builder's dummy loads for branches, so it now
splits 1,413 leaf nets by span, where r44's tree stage split 1,092; the 321 more are the nets
that held a dummy load, among them the channel leaves of r52's 236 ps clock pin slew. The
balance after it, at slow on the placement estimate:

.. list-table:: Branch insertion after balance, slow, placement estimate (ns)
   :header-rows: 1

   * - Branch
     - r44 mean
     - r44 max
     - r55 mean
     - r55 max
   * - west free / gated
     - 3.275 / 3.259
     - 3.448 / 3.434
     - 3.277 / 3.273
     - 3.454 / 3.434
   * - east free / gated
     - 3.236 / 3.253
     - 3.429 / 3.547
     - 3.240 / 3.257
     - 3.471 / 3.547
   * - channel a west / east
     - 3.380 / 3.307
     - 3.566 / 3.447
     - 3.319 / 3.355
     - 3.468 / 3.447
   * - channel b west / east
     - 3.265 / 3.207
     - 3.490 / 3.418
     - 3.207 / 3.223
     - 3.374 / 3.370

The tree's own estimate still reaches 3.547 ns in the east gated branch (limit 3.5 ns at slow);
r52 showed that the extracted arrivals differ from this estimate by branch, and the ECO's clock
trim works on those.

r55: global route and SRAM lead
-------------------------------

- Global route: 0 overflow; Metal2 / Metal3 / Metal4 / Metal5 used 34.2 / 28.3 / 26.1 / 10.1%.
- Shift-mode hold before the stage's hold repair: -0.859 ns, TNS -639.10 ns on 4,107 endpoints
  (scan inputs, e.g. the member tracker's miss_q[0]/SCD); r44 at the same point: -0.377 ns,
  TNS -48.26 ns. The repair cleared it with 23 resized cells and 6 hold buffers (+0.100 ns).
  The larger start is read as the split's extra leaf buffers between neighbouring scan flops on
  different leaves; not analysed further.
- After the second repair: setup -0.401 ns, TNS -5.76 ns, hold +0.101 ns (r44: -0.43 ns,
  TNS -8.05 ns); after the stage's antenna diodes: -0.830 ns, TNS -36.72 ns (r44: -1.83 ns,
  TNS -44.57 ns).
- SRAM lead stage (1.3 ns asked at slow on global routes): the SRAMs lead their registers by
  1.048 ns (corner-turn SRAM 0) to 1.279 ns (bank 1); none reaches 1.3 ns from its tap.

r55: global repair with the diodes aside (f3c57b8), taken out again
-------------------------------------------------------------------

f3c57b8 disconnected the antenna diodes during the global repair, as the ECO does.

1. Disconnected after the new global route and its estimate: the incremental session refused to
   open, ``EST-0104 inconsistent parasitics state``. With a new ``estimate_parasitics
   -global_routing`` after the disconnection: the same. With the disconnection inside the
   incremental session: ``repair_design`` stopped with EST-0104.
2. Disconnected as the database was read, before anything was estimated (so that the new global
   route left them out): the repair ran, and ended at -0.008 ns on its own estimate; with the
   diodes back and their nets routed at the incremental end, the stage read -0.883 ns,
   TNS -96.29 ns, hold +0.097 ns. r50, with the diodes connected throughout, had read -0.252 ns,
   TNS -2.33 ns.

The diode loads and wires that such a repair does not see cost more than the fanout buffers that
it adds with them in, so 2b598a3 takes the change out; r55's global repair and route ran again
with the diodes connected.

r56: the ECO's crash in its antenna repair
------------------------------------------

The ECO with its trims (clock delay buffers trimmed on extracted arrivals, SRAM lead at 1.1 ns on
extracted wires, slow clock leaves split, hold cells off failing setup paths) crashed in its
antenna repair in r53b and r53c. r56 split the ECO into two sessions: the first (flow/eco.tcl)
trims, repairs, routes the changed nets and writes eco/routed.odb; the second
(flow/eco_finish.tcl) repairs antennas, places fill and applies the guard.

- First session on r50's antenna database: before, -0.67 ns, TNS -12.51 ns, hold +0.06 ns;
  3 delay buffers trimmed (clock_delay_63, 53 and 28), 21 hold cells removed of 21 found on
  failing setup paths, 24 clock leaves split, every SRAM at 1.078 ns or more of lead at slow;
  236 nets routed again with 0 violations; 54 min.
- Second session: signal 11 in ``RepairAntennas::setDiodeLoc`` after 41 s, in a session of its
  own, so the cause lay in the database. The repair names its diodes ``ANTENNA_<n>`` from a
  counter that starts at the lowest free n and does not look again; where a later name is taken,
  ``dbInst::create`` returns nothing and the next call on it crashes. The antenna rounds remove
  diodes (one kept beside each gate), which leaves such gaps: the database held 2,889 names
  ANTENNA_1 to ANTENNA_3308, the first free one ANTENNA_1714, with ANTENNA_1715 taken.
- 34b674c numbers the diodes ANTENNA_1 to N before each repair. The second session then ran
  its first round (142 diodes added, 38 removed) and stopped in ``check_placement``: the SRAM
  lead had moved the feed buffer sram_clock_feed_8 beside its new tap, and the ECO locked it
  there, over the clock root buffer (DPL-0033). The ECO now locks only cells that kept their
  master and their place.
- r56c, both sessions again with the lock fix: the first round inserted 134 diodes (35 removed)
  and routed them with 0 violations; renumbered again before the second round, the diodes of
  the first were lost to the router, which stopped with DRT-0297 (inst ANTENNA_3023 not found
  in db). bc1a6eb numbers them once, before the session's first repair.
- r56d, the second session again: 2 rounds (134 and 5 diodes added, 35 and 1 removed), 0 nets
  over the ratio, 0 routing violations, 3 nets over the fanout limit with the diodes aside;
  42 min. The guard then rejected the result: -0.76 ns after the ECO's route (TNS -12.49 ns,
  hold +0.05 ns, 41 slew and 40 capacitance misses) against -0.67 ns before it (TNS -12.51 ns,
  hold +0.06 ns, 44 and 40), so eco.odb is r50's antenna database again.

The trims cleared the before's worst paths (the deskew writer's ev_mfi[0], -0.67 ns, whose hold
cells came out). The new worst runs from the sequencer's scan_member[1] to walk_shadow[10]
(-0.761 ns) through buf_1 fanout buffers that r50's global repair stage had put in, and its
capture clock arrives 0.394 ns before its launch's (2.776 against 3.170 ns); the clock trim had
taken a delay buffer above each of three channel taps (channel a west, channel b west, channel b
east gated). Which change moved this path was not traced. The ECO of 0e7062e keeps the trims;
the guard hands on the antenna stage's database where they lose.

Bond pad exit metal (Pad.fR)
----------------------------

The pad cells bring their pad metal to the outer edge as a 70 x 3 um strip on Metal3 to TopMetal2
(with a wider plate on Metal2), so the bond pad that abutted it had 3 um of exit metal where the
kit's recommended rule Pad.fR asks 7 um (1,063 markers in r52b). flow/gds.py (18cdecb) places the
bond pad 4 um off the edge and a 70 x 4 um bridge on every metal layer that the pad cell draws
at that edge. The kit's main deck (KLayout, flat), run by diagnostic scripts outside the
repository:

- on a test layout with one pad of each of the six kinds used and its bond pad: as before,
  65 Metal2, 6 each Metal3 to TopMetal1 and 12 TopMetal2 Pad.fR markers; bridged, no marker of
  any rule;
- on three clips (west row, south row, south-west corner) of r52's DEF streamed with the change:
  no Pad.fR marker. The clips' other markers lie on the clip edges, apart from the TopVia2 cuts
  below.

Not yet through sign-off's drc. The pad list's bond pad centres moved 4 um out (doc/pad_list.rst,
regenerated from r52's final database).

Pad strap TopVia2 cuts among the pad's own (TV2.b)
--------------------------------------------------

The same clips gave 119 TV2.b (TopVia2 space) markers at each of two VDD pads, between the pad
strap's 90-cut TopVia2 array on the rail and the VDD pad's own TopVia2 cuts, which join its
TopMetal2 pin to the rail already. flow/pdn.tcl meant to leave out the rail cuts on such a pad
but matched the pad's pin by its net, and the pads' supply pins join the pad ring's nets
(vdd_RING and the like). 1e4c0b5 matches the pin by name: on r44's scan database the pdn stage
gives the four VDD straps no rail cuts (they join the pad's TopMetal2 pin directly) and the VSS
pads, which have no TopMetal2 on their rail, keep their 90 cuts. Sign-off reads the pads as black
boxes and did not report these markers. r55 was placed before this change; its pad straps keep
the old cuts.

r55: route and antenna stage
----------------------------

- Detailed route (8 threads, 61 min): 75,908 violations after the first iteration, 27,361 and
  24,362 after the next two, then 1,257 and 178; it stopped at 1 after 24 iterations (route
  stage's stall rule), which the ECO's route guard allows.
- Antenna stage: 3 rounds (1,541, 67 and 5 diodes added; 439, 6 and 1 removed), 1 net left over
  the ratio, 0 routing violations, 3 nets over the fanout limit with the diodes aside.

r55p: sign-off's timing on r55's antenna stage database
-------------------------------------------------------

r55's antenna stage database was taken through the final stage as it stood (no ECO; folder
r55p) and given to ``signoff run --only slack,electrical,clocks -j 2`` (2026-12-25, signoff
1.6d, 18 min); the project's insertion delay check then read sign-off's SPEF files.

- slack: 38 of 39 items pass; setup -0.466 ns at slow in func mode, 62 of 47,086 endpoints,
  6.157 ns in all (host registers host_addr[1] to spi_rdata[8], as in r52); hold +0.067 ns.
- electrical: 17 of 19 items pass; 6 pins over slew at slow in each mode (worst fanout14051/A and
  fanout14050/A, 2.547 ns against 2.507 ns); capacitance and fanout pass.
- clocks: every item passes (22 of 22 besides the pending row, which sign-off asks to be removed):
  clock pin slew at typ 74.8 ps at the writer's g_queue[1].entry_data[3][17] (r52: 236.19 ps on
  31 pins); CLK port registers 0.167 ns at slow.
- Insertion delay (scripts/insertion_delay.tcl): at slow 4.318 ns max, 3.208 ns mean, at the
  member tracker's g_member[18].packet_q[16]; by branch (mean / max, ns): west gated 3.917 /
  4.318, west free 3.068 / 3.408, east gated 3.010 / 3.352, east free 3.050 / 3.287, channels
  3.090 to 3.255 / 3.264 to 3.437. The tree stage's balance had put west gated at 3.273 / 3.434
  on the placement estimate; the 0.64 ns between them was not traced. At fast every SRAM leads
  its capture registers by 0.456 ns (bank 1) or more, at slow by 1.109 ns or more.

Why the west gated branch is late, first reading (a timing probe on r55p with sign-off's slow
SPEF, diagnostic script outside the repository): on the capture path to packet_q[16] the
builder's top buffer below the tap, clkbuf_0_clock_tap_west_gated (buf_16), drives 8 buffers
and 0.640 pF over a net 123 x 900 um, and the stage to clkbuf_3_4_0 takes 0.992 ns; below the
member's clock gate the same pattern takes 0.518 ns (clkbuf_0 of g_member[18].state_clk,
0.642 pF). The three delay buffers above the west tap are shared with the west free branch,
which would then come early, so the ECO's clock trim keeps them. The route of those nets was not
yet read.

r55's ECO (two sessions, with the trims) started at 07:18. Its first session ended (45 min):
before it, -0.61 ns, TNS -30.81 ns, hold +0.04 ns on the flow's extraction; 4 delay buffers and
27 hold cells taken out (31 buffers in all), 157 nets routed again with 0 violations
(eco/routed.odb). Its second session was still running when this record was written.
