r45 (continued): detailed route, antennas, ECO and final database
=================================================================

The global repair stage's database of r45 (runs/r45_global_repair.rst, flow 21744b9, r44's
global route database) taken on through the detailed route, the antenna stage, the ECO and the
final stage, 8 threads, beside the probes r46 to r48. The gds stage ran with the fill of
b00d39a (Metal2 gaps filled).

Route and antennas
------------------

- Detailed route: 0 violations after 22 iterations (70,791 / 24,838 after the first two, 56 from
  iteration 7 to 9, then 2 and 0), 4,421 s.
- Antenna stage: 0 nets over the ratio after 3 rounds, each incremental route at 0 violations,
  3,209 s.

ECO
---

The ECO's extraction of the antenna stage's database read setup -0.51 ns, TNS -7.50 ns, hold
+0.02 ns, 63 slew and 40 capacitance misses (the 40 at the output pads). It resized cells and
added hold and slew buffers (177,321 cells to 177,495), routed 378 nets again to 0 violations,
and then read -2.64 ns and TNS -1,170.87 ns on its new extraction, with the member tracker's
``packet_q`` registers the worst endpoints (-2.64 to -2.41 ns). The stage rejected its
candidate and handed on the antenna stage's database (3,128 s). Why the re-extracted design
times 2 ns worse on paths that the repair did not name was not traced.

Final database (the antenna stage's), flow extraction
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r45
     - r44 (same flow before the global repair stage)
   * - setup at slow, WNS / TNS
     - -0.51 / -7.50 ns
     - -1.57 / -46.51 ns
   * - setup at fast
     - +3.34 ns
     - +3.29 ns
   * - hold at slow / fast
     - +0.27 / +0.02 ns
     - +0.24 / +0.03 ns
   * - slew misses at slow, pads aside
     - 23 (worst 2.95 ns against 2.51 ns, deskew writer gates)
     - 43
   * - capacitance misses at slow, pads aside
     - 0
     - 11
   * - fanout misses at slow, pads aside
     - 95
     - 178
   * - CLK insertion at slow, max / mean
     - 3.775 / 3.133 ns (member tracker ``decode_data[5]``)
     - 3.790 / 3.095 ns
   * - least SRAM lead at fast
     - 0.388 ns (bank 5)
     - 0.308 ns (bank 5)
   * - io-budget, both corners
     - every part adds up, every group meets its budget
     - SMOSI hold +0.447 ns at fast (r41: -0.020 ns)

The fanout misses are antenna diodes: the worst net, driven by the long-wire buffer
``wire31609``, has 5 logic loads and 25 ``sg13g2_antennanp`` diodes; the next ones carry 16, 16,
15 and 8 diodes. The antenna stage hangs a diode on a net without regard to the fanout limit of
8. Correction: sign-off's electrical check leaves antenna diodes aside (`signoff help timing`),
and its full run on this database (r51, runs/r51_full_signoff.rst) passes fanout; the flow's
count above includes the diodes. The same count is what sank the ECO (runs/r51_full_signoff.rst).

Own checks run on this database: insertion-delay (slow fails at 3.775 ns, fast passes), io-budget
(passes), check-nwell (the kit's nwell table on the final GDS, see the README for its result).
Sign-off was not run on it in that session; r51 is its full sign-off.
