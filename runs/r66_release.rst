r66: the present RTL laid out from synthesis
============================================

Run of 2026-12-27. r66 runs the checkout's flow whole, from synthesis, with the RTL and flow of
e1a8ec2 (a work tree at 4d38769, whose flow, RTL and constraints are those of e1a8ec2), at 12
threads, with ``make BUILD=... THREADS=12 gds``. Its inputs are r65's
(runs/r65_short_frames.rst), whose build folder did not survive a change of machine. The flow
repeats exactly at a fixed thread count, and each timing figure of r66 so far is r65's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r66
     - r65 (same inputs)
   * - synthesis
     - 108 s; 108,253 cells in Yosys's count of the flat netlist
     - sign-off's size check: 1.0772e+05 cells, buffers and ties aside (108,083 in all), 22,996
       registers
   * - global placement, detailed placement
     - 721 s, 207 s
     - 836 s, 222 s
   * - scan stitching
     - 32 chains: 28 CLK chains of 778 or 779 flops, LCLK 561 and 562, SCK 51 and 16 (falling edge)
     - the same
   * - clock tree stage
     - 1,134 s: -0.94 ns, TNS -13.48 ns, hold -0.06 ns; largest clock pin slew at slow 118 ps,
       clock fanout at most 8
     - 1,235 s: -0.94 ns, TNS -13.48 ns, hold -0.06 ns
   * - global route stage
     - 1,955 s: -0.35 ns, TNS -1.84 ns, hold +0.10 ns, 0 overflow (Metal2 31.5%, Metal3 28.0%,
       Metal4 21.2%, Metal5 9.3% used)
     - 2,055 s: -0.35 ns, TNS -1.84 ns, hold +0.10 ns
   * - SRAM lead
     - 549 s; bank 4 leads by 1.158 ns at slow, every other SRAM by 1.163 ns or more
     - 548 s; the same
   * - global repair
     - 1,185 s: -0.39 ns, TNS -2.65 ns, hold +0.09 ns, 0 overflow; 825 nets over the antenna
       ratio left to the antenna stage
     - 1,355 s: the same
   * - detailed route
     - 5,019 s (84 min), 23 iterations: 108,816, 57,247 and 53,402 violations after the first
       three, 0 after the 23rd
     - 5,895 s, 23 iterations, the same counts
   * - antenna stage
     - 3,280 s (55 min), 3 rounds (1,613, 67 and 6 diodes added; 488, 9 and 0 taken out again,
       one kept for each gate), each round's route at 0 violations; 3 nets over the ratio and 3
       over the fanout limit (diodes aside) left to the ECO
     - 60 min, the same counts
   * - ECO, first session (flow/eco.tcl)
     - 5,195 s (87 min), started 10:11: on its own extraction of the antenna database -0.90 ns,
       TNS -56.70 ns, hold +0.04 ns, 62 slew and 44 capacitance misses (the 40 pads among them);
       6 clock delay buffers trimmed; repair_design 3 resized and 8 buffers; 66 weak drivers
       buffered; setup repair 60 cells sized up and pins swapped on 22 (229 failing endpoints);
       17 hold buffers; 24 resized cells moved over 10 um (109.8 um at most); 321 nets routed
       again, 0 violations after 22 iterations (59,804 after the first)
     - stopped during its route by the end of its session
   * - ECO, second session (flow/eco_finish.tcl)
     - started 11:38; its first antenna round added 133 diodes (24 taken out again) and routed
       to 0 violations; in its second round (4 diodes) at this record
     - not reached

The ECO's weak-driver step (flow/weak_drivers.tcl) went through a detailed route here for the
first time. The ECO's first session ends without timing its route; the second session's
extraction and its guard give the slack after the ECO.

Not run at this record
----------------------

The ECO's second session, the final database, the GDS, the hand-off views, the full sign-off
and the project's own checks on r66.
