# keatite-vcat

keatite-vcat is an OC-48/STM-16 high-order virtual-concatenation sink on IHP SG13G2. It takes
the 48 STS-1 timeslots of a 32-bit SONET telecom bus at 77.76 MHz, tracks each member's H4
multiframe indicator, sequence number and LCAS control packet, removes up to 256 us of
differential delay in eight 2048x64 SRAM banks, and delivers up to 16 reassembled groups of 1 to
48 members on a 32-bit system bus with a 4-bit group tag, clocked at 87.5 MHz. A host programs the
sequence tables and reads alarms over SPI. The chip is one flat level, `keatite_vcat`, with a
96-pad ring, ten SRAMs and the core logic.

![routed layout of run r62](runs/routed.png)

## Targets and results

The RTL changed after most layout figures below: six defects, each seen at the pins with
input that the specification allows, are mended at 11fad55 (held count in the alignment round),
2d2f45e (frames cut short), c5e081e (a member joining at the group's own delay), 5d3fe73 (the
output pick, which let a member region overrun when 16 groups started together), 8d3715c
(frames that end within their first block, now marked by the tracker) and e1a8ec2 (frame
starts that come during the tracker's MFI sweep). r65 is the layout of the present RTL
(e1a8ec2); it had reached its ECO at this commit (runs/r65_short_frames.rst). Rows
that name r62 or r64 are of b5f5e02's sequencer, before 8d3715c: r62 is the first layout of the
first four mends to reach a final database and GDS (runs/r62_r64_routed.rst). Every other
layout, timing and sign-off figure in this table is of the RTL of 8363b0b, before the mends;
the bench, coverage and mutant rows are of 0817c21, the present RTL and bench.

Each row names the run and commit its figure comes from. The picture (flow/layout_png.py) is the
final database of r62 (RTL of b5f5e02; r61's tree; global route stage of 6475509; the later
stages of dc57f06 and 656c1c9, with the ECO): banks in blue, the corner-turn macros against the
west core edge, buffers in orange, the west strip (line receiver, member tracker, writer) and
the east strip (sequencer, reassembly buffer, crossbar, output registers), the two bank
channels, and the blocked middle gap and bands in sand. Sign-off figures are from run r51 where it reported (the full `signoff run` on r45's
final database, the flow of 21744b9 without an ECO, killed for memory after its timing checks)
and otherwise from run r41 (the full run on r39's route, flow of 7c08944), at the slow corner
(1.08 V, 125 C) unless a row says otherwise. r52 is r45's database through the ECO of 9b6fc31;
rows that name it give the flow's own extraction unless they say sign-off. Older figures name
run r26 (commit 9b98520, RTL of ee692ab, unconverged route). Every run named here except r62
and r64 used the RTL of 8363b0b.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Full sign-off, both modes | SIGNOFF PASS | not yet run on a final database of the present RTL (r65 had reached its ECO at this commit). On r62's final database (RTL of b5f5e02) these checks have run, each with `--only`: rtl, slack, electrical, clocks, grid, drc (only NW.b1 open, a tool row), antenna, power, routing, ir and lvs; they pass or are open as the rows below give. Earlier: no verdict: r51, the full run on r45's final database, was killed by the out-of-memory killer after 2 h 20 min (at -j 3 the run needs more than the machine's 47 GB; `make signoff` now runs it at -j 1). Its 18 reported checks: 16 pass (grid, equiv, crossings, antenna, gatesim, corners among them), slack and electrical open; drc, lvs, routing, clocks and rtl not reached. Last complete run: r41 (SIGNOFF FAIL, 21 checks pass) | run r62, signoff rtl; run r51, `signoff run`; run r41 |
| Core clock CLK, setup | 87.5 MHz (11.428 ns) | r65 (present RTL, 12 threads): -0.35 ns, TNS -1.84 ns after the global route stage, -0.39 ns, TNS -2.65 ns after the global repair stage (reassembly buffer byte_pointer to the crossbar's block_bytes[43]; host_addr to spi_rdata -0.34 ns), hold +0.09 ns; detailed route at 0 violations, no extraction yet. r62 (RTL of b5f5e02, final database with ECO; sign-off `--only slack,electrical,clocks`): -0.445 ns at slow in func mode on 8 of 47,158 endpoints, 1.404 ns in all (sequencer pipe_valid[0] through bank 4's select to the deskew writer's ev_addr[3], whose last a22oi_1 takes 1.64 ns); the flow's extraction read -0.63 ns. Earlier, RTL of 8363b0b: r55p (r55's antenna stage database taken as final, no ECO; sign-off `--only slack,electrical,clocks`): -0.466 ns at slow on 62 of 47,086 endpoints, 6.157 ns in all (host_addr[1] to spi_rdata[8]). Sign-off on r45's final database: -0.405 ns at slow, 16 of 47,086 endpoints, 2.175 ns in all (group sequencer scan_member[5] to walk_record_start[8]); typ +2.59 ns, fast +3.35 ns. Sign-off of r52 (the ECO of 9b6fc31 on that database, `--only slack,electrical,clocks`): -0.237 ns on 2 endpoints (host registers host_addr[0] to spi_rdata[1]), TNS -0.259 ns; hold +0.072 ns at fast, +0.165 ns at typ. r41 (r39's route): -2.68 ns, 2,141 endpoints; r26: -7.93 ns | run r62, signoff slack; run r55p, commit c78fc9f; run r51, signoff slack; run r52, commit 9b6fc31; run r41 |
| Hold | no miss at any corner | r62 (sign-off, `--only`): +0.113 ns, both modes. r55p (sign-off, `--only`): +0.067 ns, both modes. Sign-off on r45's final database: +0.043 ns at fast, +0.212 ns at typ, +0.283 ns at slow, both modes (r41: -0.136 ns at fast on 6 endpoints; r26: -0.64 ns on 1,909); r52 (sign-off, `--only`): +0.072 ns at fast, +0.165 ns at typ, +0.328 ns at slow | run r62, signoff slack; run r55p, signoff slack; run r51, signoff slack; run r52 |
| Slew and capacitance | Liberty limits, none left at sign-off | r62 (sign-off, `--only`): 31 pins over slew at slow in each mode (worst 2.642 ns at the reassembly buffer's c11615/Y and wire20590/A, limit 2.507 ns); 3 over capacitance at slow (corner-turn SRAM 0's A_DOUT[12] 80.18 fF against 64 fF, 72.29 fF at typ; the member tracker's decode_data[25] 309.4 fF against 300 fF); fanout passes. Earlier: r55p (sign-off, `--only`): 6 pins over slew at slow (worst fanout14051/A, 2.547 ns, limit 2.507 ns), capacitance and fanout pass. Sign-off on r45's final database: 11 pins over slew at slow (worst 2.93 ns at the deskew writer, limit 2.507 ns), capacitance and fanout pass (antenna diodes aside, as sign-off counts them). r52 (sign-off, `--only`): 3 slew misses (worst 3.074 ns at ANTENNA_3242/A and bank 4's address[10]) and 1 capacitance miss (bank 4's c38/Y, 326.5 fF, limit 300 fF); r41: 242 slew and 121 capacitance misses; r26: 592 and 196 | run r62, run r55p, run r51, run r52, signoff electrical |
| Core clock CLK, global route (estimate) | sign-off | r55 (the tree stage of 541c5b1, whose leaf split now takes the channel leaves too) after its global repair stage: -0.242 ns, TNS -3.13 ns, hold +0.100 ns (r50: -0.252 ns, TNS -2.33 ns); with the antenna diodes disconnected during that repair it read -0.883 ns, TNS -96.29 ns, and that change was taken out (runs/r55_r56_tree_eco.rst). r45's global repair stage, a new session that routes the global route's database again and repairs: -0.187 ns, TNS -0.29 ns, hold +0.099 ns, 703 nets over the antenna ratio left to the antenna stage. The global route stage itself ends at -1.83 ns, TNS -44.57 ns (r44), since its antenna diodes come after its repairs (-0.43 ns before them); r42: -1.81 ns, TNS -249.94 ns | run r55, commit 2b598a3; run r45, commit 21744b9; run r44, commit d0240e2 |
| Global route | no overflow | r65 (present RTL): 0 overflow in the SRAM lead and global repair stages' routes; global route stage 34 min, SRAM lead 9 min, global repair 23 min. r62 and r64 (RTL of b5f5e02, Metal2 adjusted 0.3 since dc57f06): 0 overflow in the SRAM lead and global repair stages' routes; r64's global route stage (34 min) ends at -0.88 ns, where r62's of 6475509 at Metal2 0.5 ended at -5.864 ns. Earlier: Metal2 / Metal3 / Metal4 / Metal5 used 34.2% / 28.4% / 25.9% / 9.7% with Metal2 adjusted 0.5; 0 again in the global repair stage's new route | run r62, r64, commit 656c1c9; run r44, commit d0240e2; run r45 |
| Detailed route | no violation | r65 (present RTL, 12 threads): 0 after 23 iterations (98 min; 108,816, 57,247 and 53,402 after the first three), 826 nets over the antenna ratio for the antenna stage. r62: 1 router violation after 26 iterations (110 min; a Metal3 short to VSS), 0 after each antenna round and after the ECO's route; r64: 0 after 23 iterations (117 min). Earlier: r44: 0 router violations after 22 iterations (71,425 and 26,134 in the first two; 68 min, 8 threads beside other runs); its antenna stage then leaves 0 nets over the ratio after 3 rounds (346, 19 and 3 nets), each round's route at 0 violations. Sign-off's routing check passes on r62's final database (5 of 5 items, run r62l), on r52's (run r52b) and on r39's route (r41) | run r62, r64, commit 656c1c9; run r44, commit d0240e2; run r52b; run r41 |
| DRC | no marker | r62's final GDS (sign-off `--only drc`, run r62d, 74 min, the kit's extra rules left out by the configuration since 51ac6c9, as at a release): 3 of 4 items pass; the GDS holds every shape and cell of the database, the main deck and density give no marker (M2Fil.a2 and Pad.fR, which failed on r52's GDS, are gone), and NW.b1 has 111 markers at the corner-turn SRAMs' edges (a tool row). Earlier: r52b, M2Fil.a2 30,715 and Pad.fR 1,063 markers; r26: 14,047 | run r62d, signoff drc; run r52b |
| LVS | clean | r62: clean, 22 of 22 items (508,333 instances, 171,834 nets and 82 ports compared, 0 opens, 0 shorts; 3 h 8 min, Magic's extraction most of it; run r62l2). r41: clean (r26: 5,261 shorts) | run r62l2, run r41, signoff lvs |
| Antennas | ratio at most 200 | r62: sign-off's antenna check passes (run r62l, 182 s). r62 (the flow's check_antennas): 1 net over after the antenna stage's 3 rounds, 0 after the ECO's 2 rounds. r41: no net over (sign-off; r26: 195, worst 763.78) | run r62, commit 656c1c9; run r41, signoff antenna |
| IR drop | at most 3% | r62: 0.72% on VDD, 0.69% on VSS, passes (run r62l2). r41: 0.66% on VDD, 0.67% on VSS | run r62l2, run r41, signoff ir |
| Electromigration | DCCURRENTDENSITY of the technology LEF | every wire and via passes on sign-off's currents of r39's route; worst 0.018 of its limit (a VSS via array); the check's crash on a shape with no current fixed in this run | run r41, scripts/check_em.py |
| Power | (none) | r62: 129.4 mW at typ on test=workload (100% of pins annotated), of which clock 45.6 mW and pads 32.5 mW (run r62l2). r41: 126.0 mW, clock 42.7 mW, pads 32.6 mW | run r62l2, run r41, signoff power |
| CLK insertion delay | at most 3.5 ns | r62 on sign-off's slow SPEF: 3.456 ns max, 3.027 ns mean, passes (branch means 2.989 to 3.098 ns; the west gated branch's latest register the maximum); fast 1.640 ns. Earlier, RTL of 8363b0b: r55p on sign-off's slow SPEF: 4.318 ns max, 3.208 ns mean, in the west gated branch (mean 3.917 ns, estimated 3.273 ns by the tree stage; every other branch at most 3.437 ns). r52: 3.728 ns max, 3.121 ns mean at slow on the flow's extraction of r52 (r45: 3.775 ns), at the member tracker's decode_data[5]: the west strip's free branch is the latest (mean 3.412 ns), although the tree stage put four delay buffers (about 0.43 ns) before its tap on the placement estimate. r41 on sign-off's parasitics: 4.033 ns. A balance of the branches on global routes was probed and not kept (runs/r46_clock_balance_probe.rst) | run r62 and r55p, scripts/insertion_delay.tcl on sign-off's SPEF; run r52, scripts/insertion_delay.tcl on the view SPEF; run r41 |
| CLK port registers | within 0.5 ns (sign-off) | r62 (sign-off, `--only clocks`): every clocks item passes (22 of 22). Earlier: r55p (sign-off, `--only clocks`): every clocks item passes, clock pin slew at typ 74.8 ps (limit 150 ps) with the tree of 541c5b1, port registers 0.167 ns at slow. r52: port registers pass; clock pin slew at typ failed: 236.19 ps at the sequencer's g_bank_select[2].select[2], 31 of 22,922 pins over 150 ps (r41: 195 ps on 19). r41: port registers 0.373 ns at slow | run r62, signoff clocks; run r55p, signoff clocks; run r52, signoff clocks; run r41 |
| SRAM clock ahead of its registers | 0.8 ns slow, 0.35 ns fast (plan, R8) | r62 on sign-off's SPEF: every SRAM leads by 1.162 ns or more at slow (bank 3) and 0.487 ns or more at fast (bank 5); passes. Earlier: r55p on sign-off's SPEF: every SRAM leads by 0.456 ns or more at fast (bank 1) and 1.109 ns or more at slow. Earlier: fails at fast on r52: bank 5 leads capture[42] by 0.318 ns (0.849 ns at slow; r45 before its ECO: 0.388 ns, passes). The SRAM lead stage asks 1.3 ns at slow on global routes since 9cff2aa (r50, not yet to a final database). r41 on sign-off's parasitics: bank 5 0.258 ns | run r62 and r55p, scripts/insertion_delay.tcl; run r52, scripts/insertion_delay.tcl; run r41 |
| System bus to SCLKO | 4.6 ns max, -1.0 ns min, 10 pF | r62 on sign-off's SPEF: setup +0.775 ns (slow), hold +0.107 ns (fast). r41: setup +0.981 ns, hold +0.120 ns | run r62, run r41, `make io-budget` |
| Line bus to LCLK | 5.8 ns max, 1.0 ns min | r62: setup +4.089 ns (slow), hold +0.423 ns (slow), +0.666 ns (fast). r41: setup +5.005 ns (slow), hold +0.292 ns (slow), +0.591 ns (fast) (r26: hold -0.144 ns) | run r62, run r41, `make io-budget` |
| SPI to SCK | 40 ns in and out | r62: SMISO setup +0.268 ns (slow), SMOSI hold +0.225 ns (fast). r41: SMISO setup +0.648 ns, SMOSI hold -0.020 ns (fast) | run r62, run r41, `make io-budget` |
| Scan shift ports | tester timing of doc/interface.rst (inputs at 10 ns, strobe at 45 ns of 50 ns) | every shift-mode port check passes; shift mode's only misses are the internal hold paths of the func rows (r26: -4.02, -2.86, -2.00 ns before the tester timing) | run r41, signoff slack |
| Scan | at most 32 chains, one clock domain each; flush at 20 MHz | r62: 32 chains, 22,957 flops, all on chains; flush of the final netlist passes (962 cycles). r41: 22,922 flops, 961 cycles | run r62, run r41, scripts/check_scan.tcl, scripts/scan_flush |
| Reset | no control output unknown after reset | passes on the RTL and on r62's and r41's final netlists (424 cycles) | run r62, run r41, scripts/reset_sim |
| Utilization | at most 70% of the free core | r62: 47.0%; r41: 46.0% | run r62, run r41, scripts/utilization.tcl |
| Crossings | every crossing listed with its method | 10 of 10 | run r41, signoff crossings |
| Throughput | 6N - 5M >= 0 over 10,000 cycles (48 members, D = 32) | N = 9,952, M = 10,000, margin 9,712 | bench test=workload, commit b23ad5a; r26 |
| Deskew read request to reassembly buffer | at most 5 cycles | 5 cycles (RTL assertion in every run) | commit 9f4d5a2 |
| Crossbar select to output register | at most 4 cycles | 4 cycles (RTL assertion in every run) | commit 1231249 |
| Bench | at most 12 runs, under 40 s | 11 runs, all pass; 47.8 s of simulation at a machine load of about 12 (sign-off notes a total over 40 s); the ten runs of f1ea203 took 30 s at a load of about 4 and 43 s at about 8 | commit 0817c21, .ci/run in a clean clone |
| Coverage | 90% of lines and branches | 99.86% of lines (1,452 of 1,454), 98.76% of branches | commit 0817c21, signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (2 survivors, each argued in doc/verification.rst; one set aside by rule) | commit 0817c21, signoff mutants |
| Gate-level bench | passes on the routed netlist | passes | run r41, signoff gatesim |
| Size | about 32,000 cells; ceiling 64,000 (sign-off's bar 96,000) | missed: r65 (present RTL) 1.0772e+05 cells as sign-off prints it, buffers and ties aside (108,083 in all, 22,996 registers); r61 107,551 (r41, before the sequencer mends: 107,765) | run r65, run r61, signoff size; run r41 |
| Die | fixed at RTL freeze: 4,130 x 4,162 um (at most 17,189,060 um2) | 4,130 x 4,162 um, core 3,419.52 x 3,451.14 um; 57.6% with cells and macros | run r26 |

## Status

The present RTL (e1a8ec2) adds two mends to the four of r62: the member tracker marks the first
member words of a frame that follows a short one, so that a frame which ends within its first
block (and writes no member word) still stops every waiting or running group with LOA
(8d3715c), and a frame start that comes during the tracker's MFI sweep is held until the sweep
ends, so that every locked member's MFI steps once for a frame of any length (e1a8ec2).
test=cut_block shows both: it fails on the RTL before each mend and passes on e1a8ec2. Its
layout, r65 (runs/r65_short_frames.rst), runs the checkout's flow whole at 12 threads; it had
passed its global repair stage (-0.39 ns, TNS -2.65 ns, hold +0.09 ns, no overflow) and its
detailed route (0 violations after 23 iterations, 98 min) and antenna stage (3 rounds, 3 nets
over the ratio left to the ECO), and was in its ECO at this commit. The ECO now buffers every driver still over 2.0 ns of slew or
over its capacitance limit on the extracted wires (c6d403b), for the slew and capacitance
misses that sign-off found on r62; on r62's antenna database it picked 53 drivers and
legalised them, not yet through a route.

Figures of b5f5e02's RTL come from r62 (runs/r62_r64_routed.rst, records of 213341b, b3f87a7
and cb39fbb, and runs/r65_short_frames.rst): its final database and GDS read on sign-off's
timing (`--only slack,electrical,clocks`) setup -0.445 ns on 8 endpoints, hold +0.113 ns, 31
slew and 3 capacitance misses, every clocks item passing; sign-off's rtl, antenna, routing, ir,
power and lvs checks pass, and its drc fails only NW.b1 at the corner-turn SRAMs' edges (a tool
row). The own insertion delay check passes (3.456 ns against 3.5 ns), as do the utilization,
feed point, scan chain, scan flush, netlist reset and I/O budget checks. The paragraphs below
are of the RTL of 8363b0b.

Run r51 (runs/r51_full_signoff.rst), the first full sign-off since r41, took r45's final
database (converged route, 0 antenna nets, no ECO). Before the out-of-memory killer stopped it
it found setup at -0.405 ns on 16 endpoints, hold met at every corner (+0.043 ns at fast), 11
slew misses, and fanout met: sign-off counts antenna diodes as capacitance, not as fanout. The
flow's own timing counted them, and r45's ECO had buffered the 90 nets that diodes put over 8
with buf_1 cells timed without wires, which lost 2 ns once routed. Since 9b6fc31 the ECO
repairs with the diodes disconnected, and the antenna rounds keep one new diode for each gate
(repair_antennas placed two to five). On r45's database that ECO (run r52,
runs/r50_r52_eco_diodes.rst) routed 126 nets again and reads -0.38 ns, TNS -2.59 ns, hold
+0.05 ns on the flow's extraction, where r45 read -0.51 ns. r50 runs the whole flow of 9b6fc31
with the SRAM lead asked at 1.3 ns; it reached the antenna stage (0 nets, 1,179 of 1,598 new
diodes kept).

Run r52b (runs/r53_eco_trims.rst) gave the first drc verdict since r26: sign-off's decks on
r52's GDS, with the kit's extra rules left out, fail on Metal2 gap fill pieces over 5 um
(M2Fil.a2, cut since by flow/fill.py), on the bond pads' exit length (Pad.fR) and on NW.b1 at
the corner-turn SRAMs' edges; its routing check passes. The bond pads now have 7 um of exit
metal (18cdecb; the kit's deck on a test layout and on clips, not yet sign-off).

Runs r55 and r56 (runs/r55_r56_tree_eco.rst). The ECO with trims of the clock tree and of hold
cells on extracted wires had crashed in its antenna repair (r53b, r53c): repair_antennas names
its diodes from a counter that does not skip names already taken, and the antenna rounds leave
gaps. The flow now numbers the diodes once per session (bc1a6eb), and the ECO runs in two
sessions (0e7062e); on r50's antenna database (r56) it ran to its end, and its guard rejected
the result (-0.76 ns after its route against -0.67 ns before). r55 runs the flow from the tree
stage of 541c5b1 on r44's placement: its global repair stage reads -0.242 ns, TNS -3.13 ns, hold
+0.100 ns; its route and antenna stage end with 1 router violation and 1 net over the ratio.
Taken as final without an ECO (r55p), sign-off reads setup -0.466 ns on 62 endpoints, hold
+0.067 ns, 6 slew misses, and every clocks item passes (clock pin slew 74.8 ps at typ), so its
pending row is removed; CLK insertion reaches 4.318 ns in the west gated branch. r55's ECO had
not finished at this commit.

The chip is not signed off. signoff/pending lists every miss with its figure.

**RTL freeze.** The RTL was frozen at commit ee692ab with the first full pass. Since then an RTL
change needs a reason from a report, a review or a failing test, written in its commit. The
changes so far are 0061506 (the sequencer paths of r25 and r26), those of r32 (the paths of
r30's global route), 8363b0b (the clock gate enables of r38), each commit naming its path, and
11fad55, 2d2f45e, c5e081e, 5d3fe73, 8d3715c and e1a8ec2, each naming the defect it mends and
the bench run that shows it (test=apart4, test=cut and test=cut_lspe, test=join, test=overrun,
test=cut_block). The die is fixed at
4,130 x 4,162 um.

Closed:
- Specification (doc/plan.rst, doc/interface.rst) and the design review table (doc/design_review.rst).
- Full RTL at full size: 48 members, 16 groups, eight 2048x64 banks, two 256x32 corner-turn macros,
  the 96-pad ring.
- The self-checking testbench: eleven runs, all passing through sign-off with coverage and
  mutants above their bars (commit 0817c21). The Murphi
  counterexamples T1 to T8, P1, P2 and P3 are bench cases, every run prints a cover count of
  reads at the writer (S5), and test=spi compares the output rule with the reference model's
  vectors.
- Constraints for the `func` and `shift` modes, with every clock crossing listed in the sign-off
  configuration. The shift budgets follow from the tester timing in doc/interface.rst.
- The flow from the checkout to a routed GDS with seal ring, fill and bond pads (`make gds`), and
  `make signoff` around it. The detailed route is its own stage, which runs the router until its
  count stops falling.
- Scan: 32 chains by clock domain, flushed on the routed netlist at 20 MHz.
- Route: sign-off's routing, antenna and lvs checks pass on r62's final database and GDS (r62l,
  r62l2); routing passed on r52's (r52b) and lvs on r39's route (r41).
- Supplies: grid and ir pass (r62: 0.72% drop on VDD; r41: 0.67%), and the pad strap arrays carry at most 0.041 of
  their current limit (r29).
- The project's own checks with their negative targets (doc/verification.rst, Own checks).
- `make model`: both Murphi models pass (doc/models.rst).

Open (figures in signoff/pending):
- Layout of the present RTL (e1a8ec2): r65 runs the checkout's flow whole at 12 threads
  (runs/r65_short_frames.rst): its detailed route ended at 0 violations and its antenna stage
  with 3 nets over the ratio, and it was in its ECO at this commit; the ECO, final database, GDS and views are still to run, then
  the full sign-off.
- Layout of b5f5e02's RTL: r62 reached a final database and GDS (runs/r62_r64_routed.rst): r61's
  tree, the global route stage of 6475509 (Metal2 kept off by half), the SRAM lead and global
  repair stages of dc57f06 (Metal2 at 0.3), and the detailed route, antenna stage and ECO of
  656c1c9. r64, the same RTL through the checkout's flow whole, was stopped by the
  out-of-memory killer in the second session of its ECO, beside sign-off runs, and was not run
  again, since r65 replaces it. Run on r62: sign-off's rtl, slack, electrical, clocks, grid,
  drc, antenna, routing, ir, power and lvs, and the own checks except electromigration and nwell.
  The west strip's upper half had run short of vertical tracks while the global routes kept
  half of Metal2 off (runs/r62_r63_west_strip.rst).
- Size: 1.0772e+05 synthesized cells (r65; r61: 107,551) against sign-off's bar of 96,000, 1.5 times the ceiling
  of 64,000, which is twice the requirements' estimate of about 32,000 cells.
- Timing on r62 (sign-off `--only`): setup -0.445 ns at slow on 8 endpoints (the worst ends in
  the deskew writer's ev_addr[3], through an a22oi_1 that takes 1.64 ns), hold +0.113 ns;
  31 slew misses (worst 2.642 ns at the reassembly buffer's c11615, limit 2.507 ns) and 3
  capacitance misses, one of them a corner-turn SRAM's data output (80.18 fF against 64 fF).
  Every clocks item passes. No ECO on sign-off's parasitics has run on r62. The ECO's
  weak-driver step (c6d403b) takes the drivers of those misses and of that a22oi_1 on r62's
  antenna database; it meets its first route in r65.
- Full sign-off: r51 was killed for memory at -j 3; `make signoff` now runs it at -j 1, which
  has not yet been tried on this design and must run alone. The kit's extra DRC rules are left
  out by the configuration, as a release of over 10,000 cells leaves them out: on this die they
  never finished (19 GB and 2 h 45 min unfinished), and five of their decks side by side took
  24 GB in ten minutes on r62's GDS.
- DRC: on r62's GDS (run r62d) only NW.b1 fails, with 111 markers at the corner-turn SRAMs'
  edges (a tool row); the Metal2 fill cut and the 7 um bond pad exits cleared M2Fil.a2 and
  Pad.fR. Not yet run on r65.
- Pad straps: the TopVia2 arrays of the four VDD pad straps fell among the VDD pads' own
  TopVia2 cuts (119 TV2.b markers at each of two VDD pads in the kit's main deck on clips of r52's
  stream; sign-off reads the pads as black boxes and does not report them). Since 1e4c0b5 those
  straps join the pad's TopMetal2 pin without cuts; not yet through a placement and route, and
  the strap current check (scripts/check_em.py) not yet run on it.
- LVS: sign-off's lvs passes on r62's GDS (run r62l2, 22 of 22 items, 3 h 8 min); not yet run on
  r65.
- rtl: sign-off's rtl check, which failed on r39's final netlist (r41), passes on r62's final
  database with its ECO (`--only rtl`, 290 s), and its pending row is removed; it has not yet
  run inside a full sign-off of the present RTL.
- Clock tree: on r62, CLK insertion is 3.456 ns at slow (limit 3.5 ns, mean 3.027 ns) and every
  SRAM leads its registers by 1.162 ns or more at slow and 0.487 ns or more at fast, on
  sign-off's SPEF; both pass, with 44 ps of margin on the insertion limit.
- I/O budget: on r62's final database with sign-off's SPEF every pad group meets its board
  budget (line hold +0.423 ns at slow, system hold +0.107 ns at fast); the line bus registers
  stand along 2.7 mm of the west edge, away from LCLK's pad at the south-west corner, and the
  line inputs carry up to 1.9 ns of delay cells.
- Sign-off's grid check accepts a feed point that lies on no wire of its net (tried again on r39's
  database in r41, on r44's final database, on r52's and on r62's), so
  `make check-sources` checks the points of `power.sources` itself (pending row
  grid-feed-points, a 'tool:' row).
- Mutants: host_regs commit_set reset and the sequencer's walk_record_valid reset survive, each
  with its argument in doc/verification.rst that no input sequence tells them from the design.
  The mutant of the held count's restart after a short frame is caught only in the members that
  lead a group of the cut runs on their own (11 of 48).
- The read request to reassembly buffer latency is at its 5-cycle limit (R10).
- Bench time: the eleven runs took 47.8 s of simulation at a machine load of about 12 (the ten
  runs of f1ea203 took 30 to 43 s), over sign-off's 40 s mark, above which its gate-level and
  mutant runs slow down.
- Short frames in the bench: test=cut_block drives frames of 66 and 5 words and a loss of
  signal whose frame at the chip's wrap ends after 97 words. Frames of 3, 10, 11 and 12 words,
  two short frames back to back, a frame of a few words begun at the wrap, and a group in WAIT
  at a short frame are not driven; the 210-cycle bound on the stop is the bench's own reading.
  The mutant of the short-frame mark in the held count has not been built.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | Verilog, one module per file; `keatite_vcat.v` is the chip with its pads, `vcat_core.v` the core |
| tb/ | self-checking top-level testbench |
| model/ | Murphi models of the table switch and the read pipeline, Python reference model |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| scripts/ | the project's own checks that sign-off does not make |
| doc/ | specification (plan.rst), pins and registers (interface.rst), design review, verification plan, models, integration notes with the pad list, I/O budget sheet (io_budget.rst), release notes (release.rst) |
| runs/ | run table, run records, layout picture |
| tests/cases/ | test inputs that the project generates |

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make, and the
sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed
off. `make model` also needs rumur (Debian package).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: testbench through sign-off (`lock,design,bench,coverage,mutants`), the flow to the stitched scan chains, `signoff run --early` on that database, and the floorplan and scan checks |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement, scan stitching, detailed placement |
| `make cts`, `make global-route`, `make sram-lead`, `make global-repair`, `make route` | clock trees, global routing, the SRAMs' clock lead and a repair, each on a new global route in a session of its own, detailed routing |
| `make eco` | setup and hold repair on the routed database, rerouting what changed |
| `make views`, `make gds` | final database and every hand-off view: GDS with seal ring, bond pads and fill, LEF, netlist, SPEF and Liberty at slow, typical and fast, SDC of each mode |
| `make pad-list RUN=rNN` | the bond-out table of doc/integration.rst from the final database of run rNN |
| `make signoff` | the whole chip from the checkout, `signoff run` on it, then the own checks |
| `make own-checks`, `make own-checks-negative` | the project's own checks (scan, flush, insertion delay, EM, feed points, utilization, reset, I/O budget), and each on a bad input |
| `make io-budget` | the I/O budget sheet of each pad group at the slow and fast corners |
| `make rc-fit RUN=rNN RC_DEF=... RC_SPEF=...` | fits the flow's wire estimate (flow/layer_rc.tcl, generated) to a routed DEF and its nominal extraction; `make rc-fit-negative` fails it on bad inputs |
| `make cell-count` | cells and area by unit at PREFETCH_WORDS 1 and 0 |
| `make model` | both Murphi models (outside CI) |
| `make bench` | the testbench runs through sign-off |

Every stage writes its database under `build/flow/` and is redone only when the content of its
inputs changes.
