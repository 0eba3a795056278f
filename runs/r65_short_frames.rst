r65: the short-frame mends laid out, and sign-off's layout checks on r62
========================================================================

Runs of 2026-12-26. r65 is the layout of the present RTL (e1a8ec2): the six sequencer and
tracker mends, with the short-frame mark of 8d3715c and the held sweep start of e1a8ec2. It runs
the checkout's flow of e1a8ec2 whole, from synthesis, at 12 threads, from a work tree held at
that commit, so that later edits of the checkout do not reach it. r62 (RTL of b5f5e02,
runs/r62_r64_routed.rst) is the layout that sign-off's layout and deck checks read meanwhile.

r65 to its ECO
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r65 (e1a8ec2, 12 threads)
     - r61 and r64 (b5f5e02, 8 threads)
   * - synthesis
     - 108,083 cells (107,916 before e1a8ec2, 107,919 before 8d3715c), 22,996 registers
     - 107,895 cells, 22,957 registers
   * - global placement, detailed placement
     - 836 s, 222 s
     - 670 s, 224 s
   * - clock tree stage
     - 1,235 s: -0.94 ns, TNS -13.48 ns, hold -0.06 ns (a recovery path of the mirror reset
       into the sequencer's write pointers)
     - 1,130 s: -0.60 ns, TNS -64.14 ns, hold +0.09 ns
   * - global route stage
     - 2,055 s: -0.35 ns, TNS -1.84 ns, hold +0.10 ns
     - 2,060 s: -0.88 ns, TNS -16.93 ns
   * - SRAM lead
     - 548 s; bank 4 leads by 1.158 ns at slow, every other SRAM by 1.163 ns or more
     - 638 s; bank 5 by 0.903 ns
   * - global repair
     - 1,355 s: -0.39 ns, TNS -2.65 ns, hold +0.09 ns, 0 overflow; 44 slew and 40
       capacitance misses after its fresh route (the 40 pads among them); 825 nets over the
       antenna ratio left to the antenna stage
     - 1,241 s: -0.61 ns, TNS -1.09 ns, hold +0.06 ns
   * - detailed route
     - 5,895 s (98 min), 23 iterations: 108,816, 57,247 and 53,402 violations after the first
       three, 2,757 after the fourth, 0 after the 23rd; 826 nets over the antenna ratio
     - 117 min at 8 threads, 23 iterations: 107,621, 57,981, 54,281, then 3,200; 0
   * - antenna stage
     - 60 min, 3 rounds (1,613, 67 and 6 diodes added; 488, 9 and 0 taken out again, one kept
       for each gate); each round's route at 0 violations; 3 nets over the ratio and 3 over
       the fanout limit (diodes aside) left to the ECO
     - r64: 66 min, 3 rounds

The worst paths after the global repair are the reassembly buffer's byte_pointer of member 12
to the crossbar's block_bytes[43] (-0.39 ns) and the host registers' host_addr[2] to
spi_rdata[4] (-0.34 ns). As in r62 and r64, the first three iterations of the detailed route
(rip-up of every net) took most of its time: 23 min for the first alone. The ECO started at
19:34. On its own extraction of the antenna database it read -0.90 ns, TNS -56.70 ns, hold
+0.04 ns, 62 slew and 44 capacitance misses (the 40 pads among them); its first session
buffered 66 weak drivers, moved 24 resized cells over 10 um (the farthest 109.8 um), and was
routing 321 nets at this record.

ECO weak-driver step
--------------------

On r62's final database, timed on sign-off's extraction, the ECO of 656c1c9 had left the
reassembly buffer's a221oi_1 c11615 at 2.65 ns of slew (2.95 ns before its repair_design), a
corner-turn SRAM output at 80 fF against 64 fF, and an a22oi_1 of the deskew writer (c1479) at
2.1 ns into 0.16 pF on the worst setup path. repair_design judges its fixes on estimated
wires, so these stayed. Since c6d403b the ECO puts a buffer beside each driver still over
2.0 ns of slew or over its capacitance limit (flow/weak_drivers.tcl).

A probe ran the ECO's first session on r62's antenna database up to its incremental global
route, with no detailed route (3 threads, beside r65). It buffered 53 drivers (49 with buf_8,
their nets spanning 92 to 3,762 um), legalised them with the other repairs (5 resized cells
moved over 10 um, none of the new buffers), and routed 185 nets globally with no overflow. On
estimated wires for the changed nets it read 0.00 ns, hold +0.10 ns, and no slew or
capacitance miss but the 40 pads'; the estimate is optimistic until the route, so r65's ECO is
its first real test.

Sign-off's layout and deck checks on r62
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - drc (the kit's extra rules left out)
     - open, 3 of 4 items pass in 74 min: the GDS holds every shape and cell of the database,
       591 rules and density give no marker, NW.b1 has 111 markers at the corner-turn SRAMs'
       edges (x 515.38 um, a tool row). Its wells deck wrote 627 markers, the 516 inside banks
       1 and 5 not counted. M2Fil.a2 (30,715 on r52) and Pad.fR (1,063 on r52) are gone.
     - r62d
   * - antenna
     - passes, 182 s
     - r62l
   * - routing
     - passes, 5 of 5 items, 2,256 s
     - r62l2
   * - ir
     - passes: 0.72% on VDD (8.64 mV worst), 0.69% on VSS
     - r62l2
   * - power
     - passes, 5 of 5 items, 1,716 s: 129.4 mW at typ on test=workload, clock 45.6 mW, pads
       32.5 mW
     - r62l2
   * - lvs
     - passes, 22 of 22 items in 11,301 s (3 h 8 min, Magic's extraction most of it):
       508,333 instances, 171,834 nets and 82 ports compared, 0 opens, 0 shorts; the kit's pads
       and SRAMs are black boxes
     - r62l2

A first drc run on r62 with the kit's extra rules started five of their decks side by side;
they held 24 GB together after ten minutes, beside r64, r65 and sign-off's own 8 GB, and the
run was stopped. The configuration now leaves the extra rules out (51ac6c9), as sign-off's
release run does for a design of over 10,000 cells.

r62l ran antenna, lvs, routing, ir and power together beside the drc run and the two layout
runs. After 21 minutes the out-of-memory killer stopped it (its sign-off process at 14.6 GB);
the antenna item had passed. r62l2 ran the other four again, beside r65 alone.

r64 stopped
-----------

At 15:40 the out-of-memory killer stopped r64's ECO in its second session (openroad at
8.7 GB, the process that the flow marks first to go), while the drc run, r62l and r65 ran
beside it. r64 has the RTL of b5f5e02 and r65 replaces it, so it was not run again; its first
ECO session's database stays in its build folder.

Not run or not checked
----------------------

- r65's ECO, final database, GDS, views and the full sign-off.
- The ECO's weak-driver step through a detailed route.
- On r62: gatesim, equiv and the own electromigration and nwell checks, and a full sign-off.
  Its lvs took 3 h 8 min beside r65, so a full sign-off at one job needs its time on top of
  drc's 74 min.
