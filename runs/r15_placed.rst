r15: placement after the sequencer, writer and buffer rework
============================================================

The RTL was reworked on the paths of r11 and r13:

* group sequencer: readiness is registered with the blocks after a pick folded in, so that only
  flops feed the scheduler; the cursor's next member is looked up from the issue stage and
  written a cycle later, which removes the pick to 48-way lookup to 16 records path; the
  scanner's words-of-frame value comes from registered scanner values; read pointer loads and
  the host table read select are registered; the refusal check is registered with a decide
  state of its own.
* reassembly buffer: the bank return merge is registered once before it fans out to the 96
  words. The read request to buffer latency grows from 4 to 5 cycles, the limit.
* deskew writer: the commit event is registered in the writer instead of in the sequencer, so it
  still arrives one cycle after the write.

The stopped-group commit takes 53 cycles (limit 64) and each commit ahead 52 (limit 56). Core
cells fall by 680 to 102,961, flops rise by 88 to 22,006. The bench passes its five runs.

Placement with stitched chains and the r13 constraints (flow of c199573, 6 threads, build folder
of its own):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ns)
     - TNS (ns)
   * - r13
     - before the rework
     - -0.82
     - -348.8
   * - r15
     - after the rework
     - -0.42
     - -10.76

The -0.57 ns target is met with 0.15 ns to spare. The same RTL placed without stitched chains
gave -0.29 ns, and trial forms of the rework that fixed further paths placed at -0.73 and
-0.90 ns because the placement moved, so the margin is of the order of the noise between
placements. The worst paths now::

    -0.42  u_group_sequencer.job_group[0] -> job_refused          (refusal check)
    -0.42  u_group_sequencer.scan_member[0] -> walk_shadow[1]     (scanner table read)
    -0.39  u_host_regs.host_addr[2] -> spi_rdata[8]               (host read mux)
           u_group_sequencer.word_group[0] -> word_byte[3]        (output pick)
           u_deskew_writer.g_queue[6].head[0] -> ev_mfi[9]        (commit event)

Clock tree, routing and sign-off of this RTL are not run yet; the first full pass (r16 on) is on
the RTL of c199573.
