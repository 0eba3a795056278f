r37: global-route adjustments on r34's tree
==========================================

r34's global route sent nets round beside the corner-turn macros (a 2-load net at 0.85 pF, a
clock leaf at 0.80 pF) after its overflow rounds, with Metal4 27% and Metal5 12% used. We ran
``flow/global_route.tcl`` again on r34's tree database (main's ``build/flow/cts/cts.odb``,
4 threads, scratch folder) with the Metal2, Metal4 and Metal5 adjustments at 0.5, 0.1 and 0.1
(0.65, 0.15 and 0.15 before). Metal3 stays at 0.25. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - r34 (0.65 / 0.25 / 0.15 / 0.15)
     - r37 (0.5 / 0.25 / 0.1 / 0.1)
   * - overflow rounds, route time
     - 21, 12 min
     - 13, 3 min 50 s
   * - demand (Metal2 to Metal5)
     - 2,065,269, 24.6%
     - 1,929,986, 21.1%
   * - slew / capacitance misses before repair
     - 568 / 206
     - 126 / 93
   * - slew / capacitance misses after repair
     - 388 / 91
     - 44 / 41
   * - hold endpoints before repair
     - 2,320 (worst -1.24 ns)
     - 46
   * - nets over the antenna ratio, first round
     - 1,169
     - 1,117
   * - WNS / TNS (ns), end of stage
     - -11.06 / -6,080.72
     - -0.71 / -62.40
   * - hold (ns), end of stage
     - -2.25
     - +0.05
   * - stage time
     - 116 min at 8 threads
     - about 60 min at 4 threads

The 70-minute incremental route of r34 after repair took under a minute here, so the long nets
of r34 came from the overflow rounds at the tighter setting and not from the repairs.

The worst setup paths now end at clock gate enables, about 1 ns short by construction: the gate
takes its clock from the top of its gated sub-branch, about 1 ns before the leaf that launches
its enable::

     8    0.04    0.04    0.17    3.11 ^ clkbuf_leaf_34_clock_tap_west_free/X (sg13g2_buf_16)
                  0.04    0.00    3.11 ^ u_core.u_member_tracker.g_lane[0].select[7]$_DFF_PN0_/CLK
     5    0.16    0.81    0.89    4.00 v u_core.u_member_tracker.g_lane[0].select[7]$_DFF_PN0_/Q
                  0.95    0.01   13.69 ^ u_core.u_member_tracker.g_member[20].u_packet_gate.u_icg/GATE
                  0.04    0.00   13.55 ^ u_core.u_member_tracker.g_member[20].u_packet_gate.u_icg/CLK
                                 -0.71   slack (VIOLATED)

The tracker's lane select (``g_lane[*].select``) into the packet gates of the 48 members, and the
sequencer's ``job_group`` into the frame gates, hold the first dozen paths (-0.71 to -0.57 ns).

Not checked: the detailed route at this setting. r30 converged at 0.65, and r33 did not at 0.25,
so 0.5 is between two measured points and its route count is still to be seen. The 1,117
antenna nets at global route (r30: 112) were not traced.
