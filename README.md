# keatite-vcat

keatite-vcat is an OC-48/STM-16 high-order virtual-concatenation sink on IHP SG13G2. It takes
the 48 STS-1 timeslots of a 32-bit SONET telecom bus at 77.76 MHz, tracks each member's H4
multiframe indicator, sequence number and LCAS control packet, removes up to 256 us of
differential delay in eight 2048x64 SRAM banks, and delivers up to 16 reassembled groups of 1 to
48 members on a 32-bit system bus with a 4-bit group tag, clocked at 87.5 MHz. A host programs the
sequence tables and reads alarms over SPI. The chip is one flat level, `keatite_vcat`, with a
96-pad ring, ten SRAMs and the core logic.

![layout of run r21 after the clock tree](runs/placed.png)

## Targets and results

Each row names the run or commit its figure comes from. The picture (`make picture`, flow/layout_png.py) is the clock tree database of
r21: banks in blue, the west strip (line receiver, member tracker, corner-turn macros, writer)
and the east strip (sequencer, reassembly buffer, crossbar, output registers), the two bank
channels, and the empty middle gap and bands. Timing after placement is on ideal clocks; after
the clock tree it is on propagated clocks. Timing is at the slow corner (1.08 V, 125 C) with 5%
OCV and 0.35 ns setup uncertainty unless a row says otherwise, on placement or global-route
parasitics, so it is an estimate until sign-off extracts a routed layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock CLK, placed | 87.5 MHz (11.428 ns); WNS no worse than -0.57 ns | WNS -0.51 ns, TNS -7.3 ns, with stitched scan chains | run r21, commit ee692ab |
| Core clock CLK, clock tree built | sign-off | WNS -0.31 ns, TNS -3.3 ns, hold +0.10 ns (both corners in one session) | run r21, commit ee692ab |
| Core clock CLK, global route | sign-off | WNS -5.01 ns, TNS -1,405 ns, hold -1.68 ns (fast) on global-route parasitics: nets and clock trunks routed round the corner-turn macros | run r21, commit ad4a25d |
| Global route | no overflow | 0 overflow after 19 rounds (17,287 after one round in r19, 63,851 in r18) | run r21, commit ad4a25d |
| CLK insertion delay | at most 3.5 ns | 3.74 ns max (26 bank capture and writer registers at the spine ends of the channels), 2.75 ns mean | run r21, scripts/insertion_delay.tcl |
| CLK port registers | within 0.5 ns of their mean (sign-off) | spread 0.165 ns slow, 0.075 ns fast | run r21 |
| SRAM clock ahead of its registers | 0.8 ns slow, 0.35 ns fast (plan, R8) | at least 0.94 ns slow, 0.40 ns fast | run r21 |
| System bus to SCLKO | 4.6 ns max, -1.0 ns min, 10 pF | setup +0.825 ns (slow), hold +0.124 ns (fast) | run r21, doc/io_budget.rst |
| Line bus to LCLK | 5.8 ns max, 1.0 ns min | setup +5.17 ns, hold +0.103 ns (slow) | run r21, doc/io_budget.rst |
| SPI to SCK | 40 ns in and out | SMISO setup +0.262 ns (slow), inputs +0.376 ns hold (fast) | run r21, doc/io_budget.rst |
| Throughput | 6N - 5M >= 0 over 10,000 cycles (48 members, D = 32) | N = 9,952, M = 10,000, margin 9,712 | bench test=workload, commit b23ad5a |
| Deskew read request to reassembly buffer | at most 5 cycles | 5 cycles (RTL assertion in every run) | commit 9f4d5a2 |
| Crossbar select to output register | at most 4 cycles | 3 cycles (RTL assertion in every run) | commit 9f4d5a2 |
| Bench | at most 12 runs, under 40 s | 6 runs, 31.5 s, all pass | commit b23ad5a; passes on ee692ab |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.15% of branches | commit b23ad5a |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 17 of 20 (5 survivors) | commit b23ad5a |
| Gate-level bench | passes on the synthesized netlist | passes (6 of 7 items; the final netlist does not exist yet) | signoff gatesim, commit ee692ab |
| Size | about 32,000 cells; ceiling 64,000 (sign-off allows 96,000 in synthesis) | 102,770 cells, buffers and ties aside; 22,006 flops | signoff size check, commit ee692ab |
| Die | height from the pad rows, core width from 52% utilization | 4,130 x 4,162 um, core 3,419.52 x 3,451.14 um; 54.6% with cells and macros after global placement | run r21, scripts/check_floorplan.tcl |
| Scan | at most 32 chains, one clock domain each | 32 chains, 22,006 flops | run r21, scripts/check_scan.tcl |
| Detailed route | no violation | stopped in its third round: 122,193 violations after round 0, 73,644 after round 1, most of them Metal2 shorts and spacing | run r21, commit ad4a25d |
| Static IR drop, DRC, LVS, full sign-off | sign-off | not run: no routed layout yet | |

## Status

The figures above come from runs r19 to r23 and the commits named in each row, the newest
being ad4a25d; later commits change records and documents only.

The chip is not signed off. No full `signoff run` has been made: the layout has a global route
without overflow (r21), but its detailed route did not converge and was stopped, with Metal2
too full after the adjustments that cleared the global overflow.

Closed:
- Specification (doc/plan.rst, doc/interface.rst) and the design review table (doc/design_review.rst).
- Full RTL at full size: 48 members, 16 groups, eight 2048x64 banks, two 256x32 corner-turn macros,
  the 96-pad ring. The system bus delay chain has six cells (ee692ab).
- The self-checking testbench: six runs, all passing through sign-off with coverage and mutants
  above their bars; the Murphi counterexamples T1, T2, T3, T5, T6, T7, T8 and P2 are bench cases,
  and test=spi compares the output rule with the reference model's vectors.
- Constraints for the `func` and `shift` modes; `make ci` with the bench, coverage and mutants,
  the flow to stitched scan chains, the early sign-off run, and the floorplan and scan checks.
- Floorplan: the middle gap and the bands across the bank array hold no cells (r19), and global
  routing ends without overflow (r21).
- Clock trees: the system bus registers and SCLKO on one branch, the SRAMs ahead of their
  registers at both corners, the port registers within 0.17 ns.
- The I/O budget sheet (doc/io_budget.rst, `make io-budget`): every pad group meets its budget at
  both corners in r21, on placement parasitics.
- The project's own checks with their negative targets (doc/verification.rst, Own checks).
- `make model`: both Murphi models pass (doc/models.rst).

Open:
- Timing on global-route parasitics: the router takes some nets and clock trunks long ways round
  the corner-turn macros in the west strip (WNS -5.01 ns, hold -1.68 ns at fast, r21). A repair
  on the global routes got to -3.96 ns and was not kept; moving the macros beside bank row 3 cost
  2.1 ns at placement (r22, dropped), and to the south-west corner 1.2 ns (r23, dropped). The
  next floorplan step is the macros turned by 90 degrees against the west edge
  (runs/r23_corner_turn_south.rst).
- CLK insertion delay: 26 registers at the spine ends of the channels are at 3.51 to 3.74 ns
  (limit 3.5 ns).
- Detailed routing (r21 stopped with 73,644 violations after two rounds, mostly Metal2), the ECO
  stage (flow/eco.tcl, written, not run), the GDS of the routed chip,
  the full sign-off run in both modes, and the scan flush and I/O budget on the final netlist.
- RTL freeze is not declared. The last RTL change (six delay cells, ee692ab) came from the I/O
  budget sheet; the routed timing of the sequencer and reassembly fill paths, which read -1 to
  -4 ns on global-route parasitics, may still call for one.
- Size: 102,770 cells against the sign-off bar of 96,000 (1.5 times the ceiling of 64,000) and the
  specification's estimate of 32,000. The group sequencer alone has about 36,000.
- Five mutants survive the bench (host_regs commit_set reset, and in the sequencer walk_held[1],
  walk_record_valid reset, g_group[7].fresh and member 43's load enable); doc/verification.rst
  says what was tried.
- Model findings T4, P1 and P3 have no bench case (doc/verification.rst gives the reasons).
- The read request to reassembly buffer latency is at its 5-cycle limit (R10).
- No bond pads are placed in the 140 um die edge. The kit's density deck did not finish in 25
  minutes on the filled placed die, so density is checked so far only with the deck's global
  rules.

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
