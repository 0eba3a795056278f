r17: spine without rows, Metal5 open over the banks
===================================================

The fixes of r16 were run on the RTL of 9f4d5a2 with the flow of 0c917cc, from the floorplan
through global routing, on 8 threads in a build folder of its own. The floorplan removed 671 spine
rows. Global placement gave each constant pin its own tie cell (11,968 high, 1,427 low) and
buffered the scan enable and test nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - r15 / r16
     - r17
   * - placed, WNS / TNS (ns)
     - -0.42 / -10.8 (r15)
     - -0.68 / -19.9
   * - clock tree, WNS / TNS / hold (ns)
     - -0.47 / -49.4 / +0.10 (r14, older RTL)
     - -0.75 / -16.6 / +0.10
   * - hold buffers
     - 2,357
     - 2,552
   * - global route overflow (one extra round, congestion allowed)
     - 90,305
     - 79,355

Placement now misses the -0.57 ns target by 0.11 ns. The worst paths are the writer's commit
event (``g_queue[2].head`` to ``ev_mfi``, -0.68 ns), the sequencer's pipe to the writer, the fill
bank select into the reassembly buffer and the scanner's table read. The spine change moved the
placement, and r15's margin was smaller than the spread between placements.

Global routing still overflows, again almost all of it in cells of zero capacity over the banks::

    Metal2   1655248   504927   30.50%    1 /  9 / 23429
    Metal3   2441764   664862   27.23%    7 /  2 / 7502
    Metal4   2391442   362968   15.18%    1 / 11 / 23516
    Metal5   3017227   225237    7.47%   13 /  1 / 24908
    Total    9505681  1757994   18.49%   22 / 23 / 79355

Metal5's resource did not grow when the macro grid stopped blocking it, so the router still
treats Metal5 over the macros as full; why is not yet known. By net, the overflow now comes
mostly from buffer nets and clock nets (the CLK pad net, the register tree's root net
``clk_in_regs`` that also feeds the SRAM clock buffers, and the trunks to the tracker's packet
registers and the reassembly buffer), which run straight across the banks from the root at the
core centre. The bank buses (``bank_rd_data``) fell from 1,510 to 848. The full router was
stopped after 24 extra rounds.

The layout picture (runs/placed.png, this run's placement) shows the channels filled to their
50% density limit with strip logic, not only with the bank pin registers that the plan puts
there.

Next:

* lower the channels' density limit and fence each bank's pin and capture registers in front of
  its pins;
* build the clock trunks around the banks (the tree builder's obstruction-aware mode, or a trunk
  of placed buffers along the spine and the middle gap as the plan draws it) and give the SRAM
  clock buffers a branch of their own;
* find what still blocks Metal5 over the macros;
* keep scan chains within one strip, so that no chain link crosses the bank array.

Detailed routing was not started.
