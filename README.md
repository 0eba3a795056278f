# keatite-vcat

keatite-vcat is an OC-48/STM-16 high-order virtual-concatenation sink on IHP SG13G2. It takes
the 48 STS-1 timeslots of a 32-bit SONET telecom bus at 77.76 MHz, tracks each member's H4
multiframe indicator, sequence number and LCAS control packet, removes up to 256 us of
differential delay in eight 2048x64 SRAM banks, and delivers up to 16 reassembled groups of 1 to
48 members on a 32-bit system bus with a 4-bit group tag, clocked at 87.5 MHz. A host programs the
sequence tables and reads alarms over SPI. The chip is one flat level, `keatite_vcat`, with a
96-pad ring, ten SRAMs and the core logic.

![routed layout of run r62](runs/routed.png)

The picture (flow/layout_png.py) is the final database of r62: banks in blue, the corner-turn
macros against the west core edge, buffers in orange, the west strip (line receiver, member
tracker, writer) and the east strip (sequencer, reassembly buffer, crossbar, output registers),
the two bank channels, and the blocked middle gap and bands in sand.

## State

The chip is not signed off. No full `signoff run` has completed on a layout of the present RTL.

- **Present RTL and bench:** commit e1a8ec2 for the RTL (unchanged since), 0817c21 for the bench.
- **Layout of the present RTL:** r66 (runs/r66_release.rst) runs the checkout's flow whole, from
  synthesis, at 12 threads, on the RTL and flow of e1a8ec2 (the work tree at 4d38769). It has r65's inputs, and each of its stages has given r65's figures as far as r65 went. Its ECO's first session ended with 0 routing violations; at this commit its second session (antenna rounds, fill, guard) was running, with no final database yet.
- **Last finished layout:** r62, of the RTL of b5f5e02 (runs/r62_r64_routed.rst), with a final
  database and GDS. It lacks two mends of the present RTL: the member tracker's mark on the
  first member words of a frame that follows a short one, which stops every waiting or running
  group with LOA when a frame ends within its first block (8d3715c), and the hold of a frame
  start that comes during the tracker's MFI sweep (e1a8ec2). A frame that ends within its first
  block therefore goes unnoticed in r62's netlist. Sign-off ran on r62 item by item
  (`signoff run --only`), never whole.
- **Last complete sign-off run:** r41, on the RTL of 8363b0b, before every mend (SIGNOFF FAIL).
- **ECO and metal-change scripts for earlier layouts:** none exist. Every layout is rebuilt by
  the flow from the checkout; the ECO stage (flow/eco.tcl, flow/eco_finish.tcl) is part of it.

## Targets and results

Each row gives the latest figure and the run and commit it comes from, at the slow corner
(1.08 V, 125 C) unless it says otherwise. r66 is the present RTL; r62 is the RTL of b5f5e02;
r41 is the RTL of 8363b0b. Run records are in runs/, one line a run in runs/runs.csv.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Full sign-off, both modes | SIGNOFF PASS | not run on a layout of the present RTL. On r62, run item by item: rtl, antenna, routing, ir, power and lvs pass; slack, electrical and drc are open (rows below); gatesim and equiv not run. r41: SIGNOFF FAIL | r62 (runs r62l, r62l2, r62d), r41 |
| Core clock CLK, setup | 87.5 MHz (11.428 ns) | r66: -0.39 ns, TNS -2.65 ns after the global repair stage (global routes); -0.90 ns, TNS -56.70 ns on the ECO's extraction of the antenna stage database, before the ECO; after the ECO not yet timed. r62 on sign-off: -0.445 ns on 8 of 47,158 endpoints, TNS -1.404 ns | r66; r62, signoff slack |
| Hold | no miss at any corner | r66: +0.09 ns after the global repair stage. r62 on sign-off: +0.113 ns, both modes | r66; r62, signoff slack |
| Slew and capacitance | Liberty limits | r62 on sign-off: 31 pins over slew (worst 2.642 ns, limit 2.507 ns), 3 over capacitance (a corner-turn SRAM output, 80.18 fF against 64 fF); fanout passes | r62, signoff electrical |
| Global route | no overflow | r66: 0 overflow in the global route, SRAM lead and global repair stages | r66 |
| Detailed route | no violation | r66: 0 violations after 23 iterations (84 min); the ECO's route of 321 nets, 0 after 22 iterations | r66 |
| DRC | no marker | r62: 3 of 4 items pass; NW.b1 fails with 111 markers at the corner-turn SRAMs' edges (a 'tool:' row; `make check-nwell` stands in). The kit's extra rules are left out, as at a release of over 10,000 cells | r62d, signoff drc |
| LVS | clean | r62: 22 of 22 items (508,333 instances, 171,834 nets, 0 opens, 0 shorts; 3 h 8 min) | r62l2, signoff lvs |
| Antennas | ratio at most 200 | r62: passes. r66: the flow's check_antennas leaves 3 nets over the ratio after the antenna stage's 3 rounds, for the ECO's rounds | r62l, signoff antenna; r66 |
| IR drop | at most 3% | r62: 0.72% on VDD, 0.69% on VSS | r62l2, signoff ir |
| Electromigration | DCCURRENTDENSITY of the technology LEF | r41: every wire and via passes, worst 0.018 of its limit; not run since | r41, scripts/check_em.py |
| Power | (none) | r62: 129.4 mW at typ on test=workload (clock 45.6 mW, pads 32.5 mW) | r62l2, signoff power |
| CLK insertion delay | at most 3.5 ns | r62: 3.456 ns at slow, mean 3.027 ns; 1.640 ns at fast | r62, `make insertion-delay` on sign-off's SPEF |
| CLK port registers | within 0.5 ns | r62: every clocks item passes (22 of 22) | r62, signoff clocks |
| SRAM clock ahead of its registers | 0.8 ns slow, 0.35 ns fast | r62: 1.162 ns or more at slow, 0.487 ns or more at fast. r62: 1.162 ns or more at slow, 0.487 ns or more at fast. r66 on global routes: 1.158 ns or more at slow (bank 4) | r62, `make insertion-delay`; r66 SRAM lead stage |
| System bus to SCLKO | 4.6 ns max, -1.0 ns min, 10 pF | r62: setup +0.775 ns (slow), hold +0.107 ns (fast) | r62, `make io-budget` |
| Line bus to LCLK | 5.8 ns max, 1.0 ns min | r62: setup +4.089 ns, hold +0.423 ns (slow), +0.666 ns (fast) | r62, `make io-budget` |
| SPI to SCK | 40 ns in and out | r62: SMISO setup +0.268 ns (slow), SMOSI hold +0.225 ns (fast) | r62, `make io-budget` |
| Scan shift ports | tester timing of doc/interface.rst | every shift-mode port check passes | r41, signoff slack |
| Scan | at most 32 chains, one clock domain each; flush at 20 MHz | r62: 32 chains, 22,957 flops, all on chains; flush of the final netlist passes (962 cycles) | r62, scripts/check_scan.tcl, scripts/scan_flush |
| Reset | no control output unknown after reset | passes on the RTL and on r62's final netlist (424 cycles) | r62, scripts/reset_sim |
| Utilization | at most 70% of the free core | r62: 47.0% | r62, scripts/utilization.tcl |
| Crossings | every crossing listed with its method | 10 of 10 | r41, signoff crossings |
| Gate-level bench | passes on the routed netlist | passes | r41, signoff gatesim |
| Throughput | 6N - 5M >= 0 over 10,000 cycles (48 members, D = 32) | N = 9,952, M = 10,000, margin 9,712 | bench test=workload, commit b23ad5a |
| Deskew read request to reassembly buffer | at most 5 cycles | 5 cycles (RTL assertion in every run) | commit 9f4d5a2 |
| Crossbar select to output register | at most 4 cycles | 4 cycles (RTL assertion in every run) | commit 1231249 |
| Bench | at most 12 runs, under 40 s | 11 runs pass; 47.8 s at a machine load of about 12 (sign-off notes a total over 40 s) | commit 0817c21, .ci/run |
| Coverage | 90% of lines and branches | 99.86% of lines (1,452 of 1,454), 98.76% of branches (636 of 644) | commit 0817c21, signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (survivors argued in doc/verification.rst) | commit 0817c21, signoff mutants |
| Size | about 32,000 cells; sign-off's bar 96,000 | missed: 1.0772e+05 cells as sign-off prints it (108,083 in all, 22,996 registers) | r65 synthesis (the RTL of e1a8ec2), signoff size |
| Die | 4,130 x 4,162 um | 4,130 x 4,162 um, core 3,419.52 x 3,451.14 um | floorplan |

## Closed

- Specification (doc/plan.rst, doc/interface.rst) and the design review table (doc/design_review.rst).
- Full RTL at full size: 48 members, 16 groups, eight 2048x64 banks, two 256x32 corner-turn
  macros, the 96-pad ring. The RTL has been frozen since ee692ab; each later change names, in its
  commit, the report or failing bench run that asked for it.
- The self-checking testbench, eleven runs, passing through sign-off with coverage and mutants
  above their bars (0817c21).
- Constraints for the `func` and `shift` modes, every clock crossing listed in the sign-off
  configuration.
- The flow from the checkout to a routed GDS with seal ring, fill and bond pads (`make gds`),
  and `make signoff` around it.
- The project's own checks, each with a negative target (doc/verification.rst, Own checks).
- `make model`: both Murphi models pass (doc/models.rst).

## Open (figures in signoff/pending)

- The layout of the present RTL: r66 has no final database yet; the ECO's second session, the final database, GDS and hand-off views are still to run. Then the full sign-off, the own checks on it, and
  the release documents (doc/release.rst, doc/integration.rst), whose figures are of r26 until then.
- Size: missed (row above). At PREFETCH_WORDS = 0 the count is inside the bar, but the
  throughput requirement is then missed; no function is cut for size.
- Timing, slew and capacitance on r62 (rows above); the ECO's weak-driver step (flow/weak_drivers.tcl)
  takes the drivers of those misses and has yet to pass a route.
- DRC: NW.b1 at the corner-turn SRAMs' edges, a 'tool:' row: sign-off's deck reads the SRAMs as
  black boxes but keeps their well; the kit's own nwell table on the whole GDS gives no marker
  (`make check-nwell` stands in).
- Sign-off's grid check accepts a feed point that lies on no wire of its net, a 'tool:' row;
  `make check-sources` checks the points of `power.sources` itself.
- A full sign-off needs the machine to itself: at -j 3 it was killed for memory (r51). `make
  signoff` runs it at -j 1; lvs alone took 3 h 8 min and drc 74 min on r62.
- Test weaknesses: the two surviving mutants (argued in doc/verification.rst); the mutant of the
  held count's restart after a short frame is caught only in 11 of 48 members, and the mutant of
  the short-frame mark in the held count is not built; the bench does not drive frames of 3, 10,
  11 or 12 words, two short frames back to back, a frame of a few words begun at the wrap, or a
  group in WAIT at a short frame; its 210-cycle bound on the stop is its own reading of the
  specification, test=cut accepts a run-on without LOA, and the payload rule repeats bytes two
  frames apart; bench time is over 40 s.
- Design weaknesses: a frame start in the tracker is lost if two J1 groups begin less than 12
  words apart (possible only for J1 groups seen in part after a loss of signal); the read
  request to reassembly buffer latency is at its 5-cycle limit; the clock tree brings about
  11,500 hold buffers.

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
