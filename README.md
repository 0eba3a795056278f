# keatite-vcat

keatite-vcat is an OC-48/STM-16 high-order virtual-concatenation sink on IHP SG13G2. It takes
the 48 STS-1 timeslots of a 32-bit SONET telecom bus at 77.76 MHz, tracks each member's H4
multiframe indicator, sequence number and LCAS control packet, removes up to 256 us of
differential delay in eight 2048x64 SRAM banks, and delivers up to 16 reassembled groups of 1 to
48 members on a 32-bit system bus with a 4-bit group tag, clocked at 87.5 MHz. A host programs the
sequence tables and reads alarms over SPI. The chip is one flat level, `keatite_vcat`, with a
96-pad ring, ten SRAMs and the core logic.

![routed layout of run r24](runs/routed.png)

## Targets and results

Each row names the run and commit its figure comes from. The picture (flow/layout_png.py) is the
final database of r24: banks in blue, the west strip (line receiver, member tracker, corner-turn
macros, writer) and the east strip (sequencer, reassembly buffer, crossbar, output registers), the
two bank channels, and the empty middle gap and bands. Sign-off figures are on the routed layout,
extracted by `signoff`, at the slow corner (1.08 V, 125 C) unless a row says otherwise. Run r24
comes from commits 19ebee5 (flow) and acc8337 (sign-off configuration), RTL of ee692ab.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Full sign-off, both modes | SIGNOFF PASS | not completed: the run was stopped by the out-of-memory killer after its ir check; failed so far: antenna, grid, ir, electrical, slack, clocks, size; routing, drc, lvs, rtl, levels, goals and faults not judged | run r24, `signoff run` |
| Core clock CLK, setup | 87.5 MHz (11.428 ns) | WNS -7.93 ns, TNS -1,843 ns, 2,101 of 45,271 endpoints | run r24, signoff slack |
| Hold | no miss at any corner | -0.64 ns at fast (1,909 endpoints), -0.57 ns at slow | run r24, signoff slack |
| Core clock CLK, clock tree built (estimate) | sign-off | WNS -0.31 ns, TNS -3.3 ns, hold +0.10 ns | run r21 (repeated in r24), commit ee692ab |
| Global route | no overflow | 0 overflow after 19 rounds | run r24 (as r21), commit 19ebee5 |
| Detailed route | no violation | 73,644 violations after the rounds that the router ran; the stage stops there | run r24, commit 19ebee5 |
| Antennas | ratio at most 200 | 195 nets over, worst 763.78 | run r24, signoff antenna |
| CLK insertion delay | at most 3.5 ns | 4.89 ns max, 3.27 ns mean at slow; 2.57 ns max at fast | run r24, scripts/insertion_delay.tcl on sign-off's parasitics |
| CLK port registers | within 0.5 ns (sign-off) | 0.78 ns at slow, 0.58 ns at typ | run r24, signoff clocks |
| SRAM clock ahead of its registers | 0.8 ns slow, 0.35 ns fast (plan, R8) | at least 0.91 ns slow, 0.35 ns fast | run r24, scripts/insertion_delay.tcl |
| System bus to SCLKO | 4.6 ns max, -1.0 ns min, 10 pF | setup +1.011 ns (slow), hold +0.112 ns (fast) | run r24, doc/io_budget.rst method |
| Line bus to LCLK | 5.8 ns max, 1.0 ns min | setup +5.157 ns, hold -0.144 ns (slow) | run r24, `make io-budget` |
| SPI to SCK | 40 ns in and out | SMISO setup +1.085 ns (slow), SMOSI hold -0.006 ns (fast) | run r24, `make io-budget` |
| Scan | at most 32 chains, one clock domain each; flush at 20 MHz | 32 chains, 22,006 flops; flush of the routed netlist passes (928 cycles) | run r24, scripts/check_scan.tcl, scripts/scan_flush |
| Reset | no control output unknown after reset | passes on the RTL and the routed netlist (424 cycles) | run r24, scripts/reset_sim |
| Utilization | at most 70% of the free core | 40.3% | run r24, scripts/utilization.tcl |
| Crossings | every crossing listed with its method | 10 of 10 | run r24, signoff crossings |
| Throughput | 6N - 5M >= 0 over 10,000 cycles (48 members, D = 32) | N = 9,952, M = 10,000, margin 9,712 | bench test=workload, commit b23ad5a |
| Deskew read request to reassembly buffer | at most 5 cycles | 5 cycles (RTL assertion in every run) | commit 9f4d5a2 |
| Crossbar select to output register | at most 4 cycles | 3 cycles (RTL assertion in every run) | commit 9f4d5a2 |
| Bench | at most 12 runs, under 40 s | 6 runs, 31.5 s, all pass | commit b23ad5a; passes in r24 |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.15% of branches | commit b23ad5a; passes in r24 |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 17 of 20 (5 survivors) | commit b23ad5a; passes in r24 |
| Gate-level bench | passes on the routed netlist | passes | run r24, signoff gatesim |
| Size | about 32,000 cells; ceiling 64,000 (sign-off allows 96,000 in synthesis) | 102,770 cells, buffers and ties aside; 22,006 flops | signoff size check, commit ee692ab |
| Die | height from the pad rows, core width from 52% utilization | 4,130 x 4,162 um, core 3,419.52 x 3,451.14 um; 58% with cells, fill-free area and macros after global route | run r24 |

## Status

The figures above come from run r24 on commits 19ebee5 and acc8337; later commits change records
and documents only.

The chip is not signed off. The first full pass reached a routed GDS with seal ring and fill,
and `signoff run` in both modes judged it up to the ir check (run r24,
runs/r24_first_full_pass.rst). Every miss found is listed in signoff/pending. The run was then
stopped by the machine's out-of-memory killer (a process of the run at 25 GB while the DRC decks
and the LVS extraction ran side by side), so routing, drc, lvs, rtl, levels, goals and faults have
not been judged on this layout; the run is to be repeated with fewer parallel jobs. The detailed route is not converged (73,644 violations),
and routing, slew, setup and the clock tree's length all come back to the west strip, where nets
and clock trunks go long ways round the corner-turn macros.

**RTL freeze.** The RTL is frozen at commit ee692ab (the six delay cells of the system bus clock
branch), declared with the r24 pass. Since then an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The size miss (102,770 cells) is such a report
and stays open.

Closed:
- Specification (doc/plan.rst, doc/interface.rst) and the design review table (doc/design_review.rst).
- Full RTL at full size: 48 members, 16 groups, eight 2048x64 banks, two 256x32 corner-turn macros,
  the 96-pad ring.
- The self-checking testbench: six runs, all passing through sign-off with coverage (in CI) and
  mutants above their bars; the Murphi counterexamples T1, T2, T3, T5, T6, T7, T8 and P2 are bench
  cases, and test=spi compares the output rule with the reference model's vectors.
- Constraints for the `func` and `shift` modes, with every clock crossing listed in the sign-off
  configuration (crossings passes in r24).
- The flow from the checkout to a routed GDS with seal ring and fill (`make gds`), and
  `make signoff` around it.
- Scan: 32 chains by clock domain, flushed on the routed netlist at 20 MHz.
- Checks that passed in r24: lock, design, bench, placement, structure, crossings, equiv,
  coverage, gatesim, macros, mutants, parasitics, corners, constrained, exceptions, sdc, power.
- The project's own checks with their negative targets (doc/verification.rst, Own checks).
- `make model`: both Murphi models pass (doc/models.rst).

Open (figures in signoff/pending):
- The full sign-off run did not complete (see above): DRC, LVS, routing, rtl, levels, goals and
  faults are not judged yet.
- Detailed routing: 73,644 violations after the router's rounds; antennas on 195 nets.
- Timing: setup -7.93 ns, hold -0.64 ns, removal -0.26 ns, shift-mode SMISO and SD output timing;
  slew on 632 pins; 97 clock-gate buffers at fanout 16; CLK port registers spread 0.78 ns; CLK
  insertion delay 4.89 ns. No ECO ran, since the route is not converged.
- Power: the supply pads are not named as sign-off's power sources, so grid and ir fail, and the
  electromigration check has no currents to read. The output pads are not yet listed under
  `[[timing.macro_pin]]` for the board load.
- I/O budget: line input hold -0.144 ns at slow, SMOSI hold -0.006 ns at fast.
- Size: 102,770 cells against the sign-off bar of 96,000 and the specification's estimate of
  32,000. The group sequencer alone has about 36,000.
- Five mutants survive the bench (host_regs commit_set reset, and in the sequencer walk_held[1],
  walk_record_valid reset, g_group[7].fresh and member 43's load enable); doc/verification.rst
  says what was tried.
- Model findings T4, P1 and P3 have no bench case (doc/verification.rst gives the reasons).
- The read request to reassembly buffer latency is at its 5-cycle limit (R10).
- No bond pads are placed in the 140 um die edge.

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
| doc/ | specification (plan.rst), pins and registers (interface.rst), design review, verification plan, models, integration notes, I/O budget sheet (io_budget.rst) |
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
| `make views`, `make gds` | final database, netlist, LEF, SPEF and timing views; GDS with seal ring and fill |
| `make signoff` | the whole chip from the checkout, `signoff run` on it, then the own checks |
| `make own-checks`, `make own-checks-negative` | the project's own checks, and each on a bad input |
| `make io-budget` | the I/O budget sheet of each pad group at the slow and fast corners |
| `make cell-count` | cells and area by unit at PREFETCH_WORDS 1 and 0 |
| `make model` | both Murphi models (outside CI) |
| `make bench` | the testbench runs through sign-off |

Every stage writes its database under `build/flow/` and is redone only when the content of its
inputs changes.
