r51: sign-off of r45's final database, cut by the out-of-memory killer
=====================================================================

``signoff run`` (1.6d) of every check, ``-j 3``, on r45's final database and GDS (the antenna
stage's database of the flow of 21744b9, no ECO; GDS with the Metal2 gap fill of b00d39a;
synthesis netlist of r44). r50's SRAM lead and global repair stages shared the machine from its
26th to its 60th minute; r50's detailed route was then stopped at 1.5 GB (oom_score_adj 1000)
when memory ran short. After 2 h 20 min the machine's out-of-memory killer killed that stopped
route and then the sign-off process itself: it held 25.7 GB, while three of its tools ran beside
it (the extra drc deck ``extra0`` at 13.9 GB after 1 h 45 min and still growing, ``extra3`` at
5.6 GB and magic at 4.2 GB), against 47 GB on the machine. The run has no verdict. At ``-j 3`` the sign-off of this design
does not fit the machine even alone (about 49 GB at that moment); the next one runs with
fewer cores.

Checks that reported before the stop
------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, equiv, crossings, antenna, placement, coverage,
       grid, parasitics, gatesim, corners
     - pass (grid 11 of 11 items, with the four configured VDD points)
   * - electrical
     - open: 11 pins over their slew limit at slow in each mode (worst 2.93 ns at the deskew
       writer's ``c2098/B1`` and ``c1751/A``, limit 2.507 ns); capacitance and fanout pass.
       Sign-off counts antenna diodes as capacitance and not as fanout ("antenna diodes aside")
   * - slack
     - open: setup -0.405 ns at slow in func mode, 16 of 47,086 endpoints, 2.175 ns in all, worst
       ``u_group_sequencer.scan_member[5]`` to ``walk_record_start[8]``; every other item passes.
       Worst setup +2.590 ns at typ, +3.347 ns at fast; worst hold +0.283 ns at slow, +0.212 ns at
       typ, +0.043 ns at fast; shift mode the same hold, setup +8.23 ns at slow

Not reached: clocks, sdc, constrained, exceptions, routing, lvs, drc, ir, power, rtl, mutants,
macros, activity, levels and the rest; their last figures stay those of r41 and the --only runs
named in signoff/pending.

The worst path
--------------

``scan_member[5]`` is clocked from the west strip's free tree (3.245 ns at slow) and
``walk_record_start[8]`` from the east strip's (2.682 ns): the path loses 0.56 ns to the tree
before its own 10.1 ns, which crosses the die twice (``fanout29999`` and ``wire49571`` each
drive about 680 fF) through a 48-way select of ``record_start_all`` and ends in a ``nand2b_2``
driving 341 fF (1.44 ns). The west free branch is the tree's latest on the flow's extraction of
the same database (mean 3.446 ns, latest 3.775 ns, 3,029 registers, against means of 3.03 to
3.32 ns elsewhere), although the tree stage put four delay buffers (``clock_delay_1`` to ``_4``,
about 0.43 ns) in front of its tap to balance it on the placement estimate. Not changed in this
run.

Fanout and the ECO of r45
-------------------------

The flow's timing counts a diode's input as a load: on r45's antenna stage database
``report_check_types -max_fanout`` lists 90 nets, and 0 once every diode is disconnected; all
6,429 diodes are on their nets again after the probe. Sign-off passes fanout on the same
database. The ECO's ``repair_design`` of r45 took those 90 nets for misses and gave them
``buf_1`` buffers, timed without wires (EST-0027), which then drove 0.23 to 0.47 pF
(``fanout51483``, ``fanout51431``, ``fanout51506``, 1.1 to 2.3 ns each): that is the ECO's loss
from -0.51 to -2.64 ns. Since 9b6fc31 the ECO disconnects the diodes while it repairs and
connects them again before it legalizes.

The antenna rounds place two to five diodes beside a gate where one serves: on r45's antenna
stage database, keeping only the diode nearest each gate on eight of the nets with most diodes
(5 to 8 loads and 8 to 25 diodes each) left every one of them within the ratio in
``check_antennas`` (with the removed diodes' wires still counted). Applied to every diode of that
database the same rule would remove 771 of 6,429. Since 9b6fc31 the antenna rounds keep one new
diode for each gate.
