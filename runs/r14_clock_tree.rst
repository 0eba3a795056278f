r14: clock trees and the early SRAM clock
=========================================

The clock tree stage (flow/cts.tcl) builds the register trees with OpenROAD's tree builder,
clusters of 8 at most for the kit's fanout limit, and hangs each SRAM clock pin on the CLK tree
ahead of its own input and capture registers. It then reads the SDC again with the tree built,
repairs setup at the slow corner and hold at both corners (margin 0.1 ns), and legalizes.

Three settings were tried on the placed database of r13, each judged by scripts/insertion_delay.tcl
on placement parasitics at the slow corner (limit 3.5 ns; SRAM at least 0.8 ns ahead of its
registers):

.. list-table::
   :header-rows: 1

   * - Tree
     - CLK insertion, max (ns)
     - SRAM advance, slow (ns)
   * - buffers 150 um apart on the trunk, SRAMs on a branch from the pad net through a buffer at the
       array centre and one beside each pin
     - 5.70
     - 2.15 to 2.26
   * - buffers 500 um apart, same SRAM branch
     - 3.03
     - 0.71 to 0.83
   * - default spacing, same SRAM branch
     - 2.92
     - 0.62 to 0.80
   * - buffers 500 um apart, SRAMs without the pin buffers
     - 3.03
     - 0.49 to 0.90
   * - buffers 500 um apart, each SRAM tapped on the register tree 1.2 ns ahead of its registers
     - 3.10
     - 0.83 to 0.96

With 150 um spacing the trunk from the core centre to a far corner of the 3.4 mm core took over 20
buffers. At 500 um the slowest register is at 3.10 ns. The last row is the plan's arrangement
and is kept. No tree buffer lies 1.2 ns ahead of the bank registers below the root, so every
SRAM is tapped on the root net of the register tree (``clk_in_regs``) through a buffer beside its
pin.

Repair after the tree::

    worst slack max -2.18   (before: SMISO, then the sequencer)
    worst slack min -0.44
    [INFO RSZ-0046] Found 2306 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2357 hold buffers.
    worst slack max -0.47
    worst slack min 0.10
    tns max -49.41

The system bus outputs are left out of this repair. With both corners loaded, OpenSTA mixes the
corners in SCLKO's latency, and SD[0] read -1.21 ns against +0.51 ns with the slow corner alone,
so the repair spent its passes there. Sign-off times the bus one corner at a time.

At the fast corner the SRAMs are 0.30 to 0.42 ns ahead, and banks 0 and 1, at the top of the west
column, miss the 0.35 ns of the plan by 0.05 ns. Their branch is mostly wire, which does not speed
up at the fast corner as the register tree's cells do. Sign-off's hold check on the macro inputs
is the judge of whether this matters; the figures here rest on placement parasitics.
