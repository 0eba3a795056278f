r13: scan chains stitched by location
=====================================

The chains are now stitched after global placement (flow/stitch.tcl). Each flop's clock is
traced back to its pad through buffers, inverters and clock gates. The 21,918 scan flops fall
into four domains: CLK 20,728, LCLK 1,123, SCK 51 on the rising edge and 16 on the falling edge
(the SMISO shift register). Each domain starts with one chain and every further chain goes to
the domain with the longest chains, which gives 28 CLK chains of 740 or 741 flops, two LCLK
chains of 561 and 562, and one chain for each SCK edge. Flops are ordered along a serpentine of
40 um bands. A mux in front of each SD pad, selected by TEST, shows the end of chain n on SD[n].
Stitching added 5.6% to the wire length at legalization (HPWL 9.66 to 10.20 m).

The first placement with stitched chains stopped at WNS -8.55 ns::

    final |  0 |  610 |  0 |  0 |  36 | +0.0% |  -8.551 | -1347.2 | -7632.2 | 5122 | u_core.u_spi_slave.wdata\[1\]$_DFFE_PN0P_/SCD

The scan data pins keep their setup and hold checks with SCAN_EN held low, since the cell's
Liberty gives them no condition, and the head of each chain takes LD[n], which the functional
SDC times against LCLK. The heads of the CLK and SCK chains were therefore timed as an LCLK
crossing with no common period, and the repair, which works on the worst endpoint first, spent
all its passes there. Nothing else was repaired, so the sequencer paths were left at -7.2 ns.

Fix: constraints/func.sdc bounds the LD[n] to scan data crossing like the other crossings
(one CLK period without clock latency, no hold relation), and constraints/shift.sdc times LD[n]
against all three shift clocks, which the tester drives in phase.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan chains
     - WNS (ns)
     - TNS (ns)
   * - placement of d7fee62 before stitching (end of the last session)
     - replaced, not stitched
     - -0.56
     - -84.8
   * - first stitched placement
     - stitched, LD[n] crossing untimed
     - -8.55
     - -7,636
   * - r13
     - stitched, crossing bounded
     - -0.82
     - -348.8

The worst paths of r13 are in the group sequencer: ``scan_member`` to ``walk_pos`` (-0.82 ns)
and ``issue_valid`` to each group's ``cursor_member`` (-0.75 ns), the same two paths as in r11.
The -0.57 ns target is missed by 0.25 ns. The -0.56 ns of the unstitched run and the -1.23 ns of
r11 show how much the same RTL moves between placements.
