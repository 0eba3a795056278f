# keatite-vcat

keatite-vcat is an OC-48/STM-16 high-order virtual-concatenation sink on IHP SG13G2. It takes
the 48 STS-1 timeslots of a 32-bit SONET telecom bus at 77.76 MHz, tracks each member's H4
multiframe indicator, sequence number and LCAS control packet, removes up to 256 us of
differential delay in eight 2048x64 SRAM banks, and delivers up to 16 reassembled groups of 1 to
48 members on a 32-bit system bus with a 4-bit group tag, clocked at 87.5 MHz. A host programs the
sequence tables and reads alarms over SPI. The chip is one flat level, `keatite_vcat`, with a
96-pad ring, ten SRAMs and the core logic.

![placed layout of run r18](runs/placed.png)

## Targets and results

Each row names the run or commit its figure comes from. The picture is the placement of r18. Timing after placement is on ideal
clocks; after the clock tree it is on propagated clocks. All timing is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.35 ns setup uncertainty on placement parasitics, so it is an estimate
until sign-off extracts a routed layout. The layout has not been routed yet (see Status).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock CLK, placed | 87.5 MHz (11.428 ns); WNS no worse than -0.57 ns | WNS -0.34 ns, TNS -4.1 ns, with stitched scan chains | run r18, commit 0eb404d |
| Core clock CLK, clock tree built | sign-off | WNS -0.41 ns, TNS -6.5 ns, hold +0.10 ns (both corners in one session) | run r18, commit 0eb404d |
| CLK insertion delay | at most 3.5 ns | 3.61 ns max (an SD output register), 2.65 ns mean; port registers spread 1.21 ns. 3.10 ns and 0.19 ns in r14 (c199573) | run r18, commit 0eb404d, scripts/insertion_delay.tcl |
| SRAM clock ahead of its registers | 0.8 ns slow, 0.35 ns fast (plan, R8) | 0.88 to 1.18 ns slow (r18); fast not measured in r18, 0.30 to 0.42 ns in r14 (banks 0 and 1 short by 0.05 ns) | runs r18 (0eb404d) and r14 (c199573) |
| Throughput | 6N - 5M >= 0 over 10,000 cycles (48 members, D = 32) | N = 9,952, M = 10,000, margin 9,712 | bench test=workload, commit b23ad5a |
| Deskew read request to reassembly buffer | at most 5 cycles | 5 cycles (RTL assertion in every run) | commit 9f4d5a2 |
| Crossbar select to output register | at most 4 cycles | 3 cycles (RTL assertion in every run) | commit 9f4d5a2 |
| Line FIFO | never overflows | assertion held in every run | commit b23ad5a |
| Bench | at most 12 runs, under 40 s | 6 runs, 31.5 s, all pass | commit b23ad5a |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.15% of branches | commit b23ad5a |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 17 of 20 (5 survivors) | commit b23ad5a |
| Size | about 32,000 cells; ceiling 64,000 (sign-off allows 96,000 in synthesis) | 102,770 cells, buffers and ties aside; 22,006 flops | signoff size check, commit 9f4d5a2 |
| Die | height from the pad rows, core width from 52% utilization | 4,130 x 4,162 um, core 3,419.52 x 3,451.14 um; 54.4% with cells and macros after global placement | run r18, scripts/check_floorplan.tcl |
| Scan | at most 32 chains, one clock domain each | 32 chains, longest 741 flops (37 us at 20 MHz) | run r13, scripts/check_scan.tcl |
| Global route | no overflow | 63,851 overflow, almost all over the banks (90,305 in r16, 79,355 in r17) | run r18, commit 0eb404d |
| Hold (fast corner), static IR drop, DRC, LVS, full sign-off | sign-off | not run: no routed layout yet | |

## Status

The chip is not signed off. No full `signoff run` has been made, because the layout stops at
global routing.

Closed:
- Specification (doc/plan.rst, doc/interface.rst) and the design review table (doc/design_review.rst).
- Full RTL at full size: 48 members, 16 groups, eight 2048x64 banks, two 256x32 corner-turn macros,
  the 96-pad ring.
- The self-checking testbench: six runs, all passing through sign-off with coverage and mutants
  above their bars; the Murphi counterexamples T1, T2, T3, T5, T6, T7, T8 and P2 are bench cases,
  and test=spi compares the output rule with the reference model's vectors.
- Constraints for the `func` and `shift` modes; the flow through the clock tree; `make ci` with
  the bench, coverage and mutants, the flow to stitched scan chains, the early sign-off run, and
  the floorplan and scan checks.
- The project's own checks with their negative targets (doc/verification.rst, Own checks).
- `make model`: both Murphi models pass (doc/models.rst).

Open:
- Global routing overflows over the banks (r16 to r18): buffer nets, clock trunks and bank buses
  cross the macros, where the router sees no capacity on any layer. runs/r17_spine_free.rst and
  runs/r18_wide_spine.rst give the diagnosis and the next fixes.
- The clock tree of r18 misses the 3.5 ns insertion limit (3.61 ns at an SD output register) and
  spreads the CLK port registers over 1.21 ns; r14 had 3.10 ns and 0.19 ns.
- Detailed routing, the GDS of the routed chip, the full sign-off run in both modes, the scan
  flush on the final netlist, and RTL freeze.
- Size: 102,770 cells against the sign-off bar of 96,000 (1.5 times the ceiling of 64,000) and the
  specification's estimate of 32,000. The group sequencer alone has about 36,000.
- Five mutants survive the bench (host_regs commit_set reset, and in the sequencer walk_held[1],
  walk_record_valid reset, g_group[7].fresh and member 43's load enable); doc/verification.rst
  says what was tried.
- Model findings T4, P1 and P3 have no bench case (doc/verification.rst gives the reasons).
- At the fast corner banks 0 and 1 are clocked 0.30 ns ahead of their registers, 0.05 ns short of
  the plan's 0.35 ns (r14); sign-off's hold check on the macro inputs is still to come.
- The read request to reassembly buffer latency is at its 5-cycle limit (R10).
- The kit's density deck did not finish in 25 minutes on the filled placed die, so density is
  checked so far only with the deck's global rules.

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
| doc/ | specification (plan.rst), pins and registers (interface.rst), design review, verification plan, models, integration notes |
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
| `make views`, `make gds` | final database, netlist, LEF, SPEF and timing views; GDS with seal ring and fill |
| `make signoff` | the whole chip from the checkout, `signoff run` on it, then the own checks |
| `make own-checks`, `make own-checks-negative` | the project's own checks, and each on a bad input |
| `make cell-count` | cells and area by unit at PREFETCH_WORDS 1 and 0 |
| `make model` | both Murphi models (outside CI) |
| `make bench` | the testbench runs through sign-off |

Every stage writes its database under `build/flow/` and is redone only when the content of its
inputs changes.
