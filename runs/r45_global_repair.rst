r45: the global repair stage, to the detailed route's second iteration
=====================================================================

Main at 21744b9: r44's global route database (copied, make told to keep it) through the new
global repair stage (flow/global_repair.tcl) into the detailed route, 8 threads, beside r44's
antenna stage.

Global repair
-------------

Stage time 1,225 s. Its figures equal those of the 2-thread trial on the same database
(runs/r44_feed_second_repair.rst):

.. list-table::
   :header-rows: 1

   * - Step
     - setup WNS / TNS (ns)
     - hold (ns)
     - slew / capacitance misses
   * - global route's database, routed again (overflow 0)
     - -2.438 / -16.50
     - -0.133
     - 56 / 46
   * - after setup repair (1,591 endpoints), hold repair and the incremental end
     - -0.187 / -0.29
     - +0.099
     - 47 / 40

``check_antennas`` finds 703 nets (783 pins) over the ratio on the new routes, left to the
antenna stage after the detailed route.

The worst path left runs from the writer's ``g_queue[6].head_copy[0]`` to bank 6's
``address[6]`` through fanout buffers of the smallest size (``buf_1`` into 0.09 to 0.22 pF,
0.7 to 1.1 ns each) and an ``xnor2_1`` into 0.13 pF (1.32 ns, slew 1.64 ns). Setup repair in
this flow sizes cells and adds buffers but leaves the fanout buffers that ``repair_design`` has
chosen; a later change can size those first.

Detailed route
--------------

Iteration 0 ended at 70,681 violations and iteration 1 at 24,929 (r44 from its global route
database: 71,425 and 26,134). The route was stopped during iteration 2, 70 minutes in, because
it could not reach the antenna stage and the ECO before this session's hand-in; the next run
takes the stage from the global repair's database again.
