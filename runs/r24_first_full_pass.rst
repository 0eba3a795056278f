r24: first full pass, routed GDS and sign-off in both modes
==========================================================

Commit 19ebee5 (flow) and acc8337 (sign-off configuration), RTL of ee692ab. The chip was rebuilt
from the checkout on a new machine: ``make THREADS=8 global-route``, ``make THREADS=13 route``,
``make -j3 THREADS=8 GDS_THREADS=8 gds views``, then
``signoff run signoff/keatite_vcat.toml --record`` and the project's own checks.

Rebuild
-------

Synthesis, floorplan, placement, clock trees and global route repeat r21 exactly: the global
route's congestion table, 0 overflow, and the estimate on global-route parasitics (setup WNS
-5.01 ns, TNS -1,404.78 ns, hold -1.68 ns) are the same figures to the last digit, on 8 threads.
The global-route stage took 533 s.

Detailed route
--------------

``detailed_route -droute_end_iter 1`` on 13 threads took 2,295 s. The router ended with 73,644
violations, the same count as r21 after the same rounds; ``check_antennas`` reports 211 pin
violations. The route is not converged, and the stage stops there by design so that the chip
reaches its GDS: the cause is the floorplan (r21: nets and clock trunks routed long ways round the
corner-turn macros in the west strip), not the number of rounds. The ECO stage saw more than 1,000
violations in route/drc.rpt and passed the database through unchanged.

GDS
---

Final database 86 s (extraction of 149,675 nets), seal ring 3 s, stream 29 s, fill 64 s, slow and
fast views about 57 s each, each view in a session of its own.

Sign-off
--------

The full run, both modes, slow, typ and fast corners, on the routed and extracted layout, with
the default number of parallel jobs. It did not complete: 35 minutes in, while the DRC decks and
the Magic extraction for LVS ran side by side, the kernel's out-of-memory killer stopped a Python
process of the run at 25 GB resident (48 GB machine), and the run ended without a verdict after
the ir check. routing, drc, lvs, rtl, frozen, levels, goals, faults and record were not judged.
Of the orphaned decks, the maximum rule set finished with 0 errors (2,712 s); the main deck was
still running after 85 minutes and was not read. A later ``--only`` run judged size (open, as
listed) and rebuilt (not applicable). The full run is to be repeated with fewer parallel jobs
(``-j``). Passed: lock, design, bench, placement, structure, crossings (10 of 10; three entries rest on
their reason alone), equiv, coverage, gatesim, macros, mutants, parasitics, corners, constrained,
exceptions, sdc, power. Failed (figures in signoff/pending):

- antenna: 195 nets, worst ratio 763.78 on Metal4 (limit 200).
- grid and ir: the supplies have no ``power.sources``; ir did not run.
- electrical: 632 pins over slew at slow (worst 9.70 ns behind a detour net), 97 clock-gate
  buffers at fanout 16 (limit 8), output pads at the 10 pF board load.
- slack: setup -7.93 ns at slow (2,101 endpoints, TNS -1,843 ns), hold -0.64 ns at fast (1,909),
  removal -0.26 ns (47), shift mode SMISO setup -4.02 ns, SD output hold -2.86 ns.
- clocks: CLK port registers spread 0.78 ns (limit 0.5 ns), clock slew 579 ps at 28 pins (typ).

Own checks
----------

Scan rules on the final database: 32 chains, 22,006 flops, all passed. Scan flush of the routed
netlist at 20 MHz: 29,696 samples over 928 cycles, passed. Reset simulation on the RTL and on the
routed netlist: 424 cycles, passed. Utilization 40.3% of the free core area (limit 70%). CLK
insertion delay at slow on sign-off's parasitics: 4.89 ns at bank 6's capture registers (limit
3.5 ns, failed), mean 3.27 ns; the SRAMs lead their registers by 0.91 to 1.77 ns at slow and
0.35 to 0.47 ns at fast (passed). At fast, 2.57 ns maximum (passed). Electromigration: not run,
since sign-off wrote no current files. I/O budget on the final parasitics: every part adds up;
line input hold -0.144 ns at slow and SMOSI hold -0.006 ns at fast miss.

Next
----

The floorplan of the west strip decides routing, slew and setup. The next step is the corner-turn macros
turned by 90 degrees against the west core edge (runs/r23_corner_turn_south.rst), judged at
global route, with supply pads named as sign-off's power sources and the output pads listed under
``[[timing.macro_pin]]``.
