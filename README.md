# keatite-vcat

keatite-vcat is an OC-48/STM-16 high-order virtual-concatenation sink on IHP SG13G2. It takes
the 48 STS-1 timeslots of a 32-bit SONET telecom bus at 77.76 MHz, tracks each member's H4
multiframe indicator, sequence number and LCAS control packet, removes up to 256 us of
differential delay in eight 2048x64 SRAM banks, and delivers up to 16 reassembled groups of 1 to
48 members on a 32-bit system bus with a 4-bit group tag, clocked at 87.5 MHz. A host programs the
sequence tables and reads alarms over SPI. The chip is one flat level, `keatite_vcat`, with a
96-pad ring, ten SRAMs and the core logic.

![routed layout of run r39](runs/routed.png)

## Targets and results

Each row names the run and commit its figure comes from. The picture (flow/layout_png.py) is the
routed database of r39 after its antenna stage (commit 7c08944, RTL of 8363b0b), whose detailed route converged: banks in blue, the
corner-turn macros against the west core edge, buffers in orange, the west strip (line receiver,
member tracker, writer) and the east strip (sequencer, reassembly buffer, crossbar, output
registers), the two bank channels, and the blocked middle gap and bands in sand. Sign-off figures are on the routed layout of
r26, extracted by `signoff`, at the slow corner (1.08 V, 125 C) unless a row says otherwise. Run
r26 comes from commit 9b98520 with the RTL of ee692ab and the floorplan of r24.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Full sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass; routing, drc, lvs, antenna, slack, clocks, electrical and size miss (grid and ir failed only on their stale pending rows) | run r26, `signoff run` |
| Core clock CLK, setup | 87.5 MHz (11.428 ns) | WNS -7.93 ns, TNS -1,843 ns, 2,101 of 45,271 endpoints (sign-off). Flow extraction of r39 with sign-off's capacitance scale: -2.75 ns before the ECO, -14.44 ns after its route (detours), -5.01 ns with the detours fixed (r40) | run r26, signoff slack; runs r39 and r40, commits 7c08944 and f86990a |
| Hold | no miss at any corner | -0.64 ns at fast (1,909 endpoints), -0.57 ns at slow | run r26, signoff slack |
| Core clock CLK, global route (estimate) | sign-off | WNS -0.86 ns, TNS -90.55 ns, hold -0.06 ns; setup repair over every endpoint reached -0.30 ns before hold repair and the incremental route (r38: -2.11 ns, TNS -69.17 ns) | run r39, commit 7c08944; run r38, commit 31b59e8 |
| Global route | no overflow | 0 overflow after 18 rounds with Metal2 adjusted 0.5 (r38: 12 rounds; r34 at 0.65: 21) | run r39, commit 7c08944 |
| Detailed route | no violation | 2 router violations after 19 iterations (54 min; 72,670 and 25,008 in the first two), 0 after the antenna stage's first route, 0 after the ECO's route; r38: 0 after 23 | run r39, commit 7c08944; run r38 |
| DRC | no marker | 14,047 markers in 17 rule items, most from the route | run r26, signoff drc |
| LVS | clean | 5,261 shorts from the route; every other item passes | run r26, signoff lvs |
| Antennas | ratio at most 200 | 195 nets over, worst 763.78 (sign-off); the antenna stage leaves 0 nets over on r39's route after 3 rounds (316, 22, 2), and the ECO's rounds 0 (flow check, not sign-off) | run r26, signoff antenna; run r39 |
| IR drop | at most 3% | 0.75% on VDD, 1.67% on VSS | run r26, signoff ir |
| Electromigration | DCCURRENTDENSITY of the technology LEF | every wire and via passes; worst pad strap cut 0.041 of its limit with the redrawn arrays (r26: 1.01) | run r29 on r26's route, scripts/check_em.py |
| Power | (none) | 129.3 mW, of which clock 49.0 mW and pads 32.6 mW | run r26, signoff power |
| CLK insertion delay | at most 3.5 ns | 3.357 ns max, 2.516 ns mean at slow; 1.694 ns max at fast (flow extraction of the routed database before the ECO, sign-off's capacitance scale). Sign-off's last figure: 4.89 ns (r26) | run r39, scripts/insertion_delay.tcl; run r26 |
| CLK port registers | within 0.5 ns (sign-off) | 0.78 ns at slow, 0.58 ns at typ | run r26, signoff clocks |
| SRAM clock ahead of its registers | 0.8 ns slow, 0.35 ns fast (plan, R8) | fails at fast: corner-turn u_sram_0 leads by 0.318 ns (0.805 ns at slow); the banks lead by at least 1.066 ns slow, 0.479 ns fast | run r39, scripts/insertion_delay.tcl |
| System bus to SCLKO | 4.6 ns max, -1.0 ns min, 10 pF | setup +1.011 ns (slow), hold +0.112 ns (fast) | run r26, `make io-budget` |
| Line bus to LCLK | 5.8 ns max, 1.0 ns min | setup +5.157 ns, hold -0.144 ns (slow) | run r26, `make io-budget` |
| SPI to SCK | 40 ns in and out | SMISO setup +1.085 ns (slow), SMOSI hold -0.006 ns (fast) | run r26, `make io-budget` |
| Scan shift ports | tester timing of doc/interface.rst (inputs at 10 ns, strobe at 45 ns of 50 ns) | output setup +8.72 ns, SD hold +9.07 ns, LD[19] hold +3.97 ns at slow (r26: -4.02, -2.86, -2.00) | r26's routed database with the budgets of 3cd3173, signoff slack |
| Scan | at most 32 chains, one clock domain each; flush at 20 MHz | 32 chains, 22,006 flops; flush of the routed netlist passes (928 cycles) | run r26, scripts/check_scan.tcl, scripts/scan_flush |
| Reset | no control output unknown after reset | passes on the RTL and the routed netlist (424 cycles) | run r26, scripts/reset_sim |
| Utilization | at most 70% of the free core | 40.3% | run r26, scripts/utilization.tcl |
| Crossings | every crossing listed with its method | 10 of 10 | run r26, signoff crossings |
| Throughput | 6N - 5M >= 0 over 10,000 cycles (48 members, D = 32) | N = 9,952, M = 10,000, margin 9,712 | bench test=workload, commit b23ad5a; r26 |
| Deskew read request to reassembly buffer | at most 5 cycles | 5 cycles (RTL assertion in every run) | commit 9f4d5a2 |
| Crossbar select to output register | at most 4 cycles | 4 cycles (RTL assertion in every run) | commit 1231249 |
| Bench | at most 12 runs, under 40 s | 6 runs, all pass; 14.9 s at a machine load of about 10 (was 48.4 to 49.2 s for 7 runs) | commit 62b917b, `signoff run --only lock,design,bench` |
| Coverage | 90% of lines and branches | 99.86% of lines, 99.18% of branches | commit 62b917b, signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 (3 survivors, each argued in doc/verification.rst; one set aside by rule) | commit 62b917b (as in CI at ec2c25b), signoff mutants |
| Gate-level bench | passes on the routed netlist | passes | run r26, signoff gatesim |
| Size | planned about 103,000 cells at PREFETCH_WORDS = 1 (first synthesis); ceiling 206,000 | 102,770 cells, buffers and ties aside; 22,006 flops | run r26, signoff size |
| Die | fixed at RTL freeze: 4,130 x 4,162 um (at most 17,189,060 um2) | 4,130 x 4,162 um, core 3,419.52 x 3,451.14 um; 57.6% with cells and macros | run r26 |

## Status

The sign-off figures above come from run r26 on commit 9b98520 (runs/r26_full_signoff.rst), the
last full run. Main has moved on since then, and its newer figures name their runs: r27 to r33
(RTL paths, clock tree, pad straps, fill and bond pads, the merged flow, pin density), r34 (main
to global route, where nets went round beside the corner-turn macros), r35 (the antenna stage
and the ECO made to run on r30's converged route), r36 (the SRAM lead check), r37 (the global
route adjustments), r38 (main at commit 31b59e8 through detailed route, 0 violations, and
its antenna stage) and r39 (main at 7c08944 with the RTL of 8363b0b, placement to ECO; the ECO's
route made long detours and the stage now refuses such a result). None of these has been through
a full sign-off yet.

The chip is not signed off. signoff/pending lists every miss with its figure.

**RTL freeze.** The RTL was frozen at commit ee692ab with the first full pass. Since then an RTL
change needs a reason from a report, a review or a failing test, written in its commit. The
changes so far are 0061506 (the sequencer paths of r25 and r26), those of r32 (the paths of
r30's global route) and 8363b0b (the clock gate enables of r38), each commit naming its path. The die is fixed at
4,130 x 4,162 um.

Closed:
- Specification (doc/plan.rst, doc/interface.rst) and the design review table (doc/design_review.rst).
- Full RTL at full size: 48 members, 16 groups, eight 2048x64 banks, two 256x32 corner-turn macros,
  the 96-pad ring.
- The self-checking testbench: six runs, all passing through sign-off with coverage and mutants
  above their bars, in 14.9 s against the 40 s budget (commit 62b917b). The Murphi
  counterexamples T1 to T8, P1, P2 and P3 are bench cases, every run prints a cover count of
  reads at the writer (S5), and test=spi compares the output rule with the reference model's
  vectors.
- Constraints for the `func` and `shift` modes, with every clock crossing listed in the sign-off
  configuration. The shift budgets follow from the tester timing in doc/interface.rst.
- The flow from the checkout to a routed GDS with seal ring, fill and bond pads (`make gds`), and
  `make signoff` around it. The detailed route is its own stage, which runs the router until its
  count stops falling.
- Scan: 32 chains by clock domain, flushed on the routed netlist at 20 MHz.
- Supplies: grid and ir pass (r26), and the pad strap arrays meet the TopVia2 rules and carry at
  most 0.041 of their current limit (r29).
- Size: 102,772 cells against the ceiling of 206,000 (signoff size on the r26 netlist).
- The project's own checks with their negative targets (doc/verification.rst, Own checks).
- `make model`: both Murphi models pass (doc/models.rst).

Open (figures in signoff/pending):
- Route (r39, commit 7c08944, RTL of 8363b0b): the detailed route stops at 2 violations after 19
  iterations, the antenna stage's first route clears them, and its three rounds leave 0 nets over
  the ratio with 0 router violations. The ECO then repairs well on the extracted wires (setup
  -2.75 to -0.22 ns, 477 buffers for slew and capacitance, hold met), but its route of 2,168 nets
  adds about 580 mm of wire, with detours of up to 1.2 mm from the west strip through the bank
  array's middle channel, and extraction after it reads -14.44 ns (TNS -6,232.19 ns, 684 slew
  misses). Destroying the rerouted nets' wires before the global route's incremental end caused
  the detours; f86990a destroys them after it, and the rerun (r40) adds only 63 mm of wire, but
  still reads -5.01 ns after the route (TNS -1,925.67 ns, 162 slew and 111 capacitance misses, on
  buffers that the ECO sized on wire-load models). The ECO stage fails when setup after its route
  is worse than before it, so make stops there and no final database or GDS of main exists yet
  (runs/r39_main_reflow.rst). Sign-off's routing,
  drc, lvs and antenna misses in signoff/pending are still r26's.
- Timing: on the flow's extraction of r39's route before the ECO, with sign-off's capacitance
  scale (1.12 at slow, 0.88 at fast; the flow's earlier figures used the nominal file), setup is
  -2.75 ns, TNS -1,909.37 ns, internal hold -0.16 ns, 289 slew and 168 capacitance misses. The
  clock gate enables of r38 are gone with 8363b0b. At global route, setup repair over every
  endpoint reached -0.30 ns (SMISO alone), and the stage ended at -0.86 ns after hold repair and
  the incremental route, on weak gates driving long wires. r26's sign-off figures (setup -7.93 ns,
  hold -0.64 ns, removal -0.26 ns, slew on 592 pins) stand until the next full run.
- Clock tree: on r39's routed wires (flow extraction, before the ECO) insertion is 3.357 ns at slow,
  and the corner-turn macro u_sram_0 leads its address registers by only 0.318 ns at fast (limit
  0.35), though the tree stage's check on placement parasitics gave 0.992 ns; sign-off's clocks
  check has not read this tree. Clock pin slew at typ reached 338 ps on a quick global route of
  r31 (limit 150 ps) and has not been measured since.
- I/O budget: line input hold at LD is not yet met at global route (ld_q[30], -0.16 ns within the
  0.1 ns margin, r30), since LCLK's pad stands at the south-west corner and the registers along
  2.7 mm of the west edge.
- Sign-off's drc and lvs have not yet read the bond pads and the new fill.
- Sign-off's grid check accepts a feed point that lies on no wire of its net, so
  `make check-sources` checks the points of `power.sources` itself (pending row
  grid-feed-points, a 'tool:' row).
- Mutants: host_regs commit_set reset, the sequencer's walk_held[1] and walk_record_valid reset
  survive, each with its argument in doc/verification.rst that no input sequence tells them from
  the design.
- The bench's test=overrun shows a region overrunning with every input inside the specification
  (16 groups starting together at D = 32, an 18-member group behind 15 small ones). The chip
  reports it as specified (OVR and LOA, restart on the next frame), and the design question stays
  open.
- The read request to reassembly buffer latency is at its 5-cycle limit (R10).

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
| `make cts`, `make global-route`, `make route` | clock trees, global and detailed routing |
| `make eco` | setup and hold repair on the routed database, rerouting what changed |
| `make views`, `make gds` | final database and every hand-off view: GDS with seal ring, bond pads and fill, LEF, netlist, SPEF and Liberty at slow, typical and fast, SDC of each mode |
| `make pad-list RUN=rNN` | the bond-out table of doc/integration.rst from the final database of run rNN |
| `make signoff` | the whole chip from the checkout, `signoff run` on it, then the own checks |
| `make own-checks`, `make own-checks-negative` | the project's own checks (scan, flush, insertion delay, EM, feed points, utilization, reset, I/O budget), and each on a bad input |
| `make io-budget` | the I/O budget sheet of each pad group at the slow and fast corners |
| `make cell-count` | cells and area by unit at PREFETCH_WORDS 1 and 0 |
| `make model` | both Murphi models (outside CI) |
| `make bench` | the testbench runs through sign-off |

Every stage writes its database under `build/flow/` and is redone only when the content of its
inputs changes.
