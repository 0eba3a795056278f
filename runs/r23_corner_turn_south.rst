r23: corner-turn macros at the south-west corner (dropped)
=========================================================

r21's global routes go long ways round the corner-turn macros, which stand at mid height in the
west strip and leave about 250 um of the strip free for upright wires. r23 placed the pair at
the strip's south-west corner, 40 um from the core edges, on the flow of ad4a25d, 4 threads, and
was stopped after detailed placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - r21
     - r23
   * - placed, WNS / TNS (ns)
     - -0.51 / -7.3
     - -1.70 / -472

The worst endpoint is now the writer's event address (``u_deskew_writer.ev_addr[2]``), whose
logic is pulled between the corner-turn macros at the south end and the rest of the writer.
Like r22, the change was dropped without a global route. A floorplan that frees the west strip
and keeps placement timing is still to be found. A narrower strip of macros (rotated by 90
degrees against the west edge) is the next candidate; it needs a macro power grid of its own,
since the SRAMs' Metal4 supply pins would then run parallel to the Metal5 stripes.
