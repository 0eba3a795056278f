r50 and r52: SRAM lead at 1.3 ns, one diode for each gate, the ECO with diodes aside
======================================================================================

Two runs of 2026-12-24, side by side after r51 was killed (runs/r51_full_signoff.rst).

r52: the ECO of 9b6fc31 on r45's antenna stage database
-------------------------------------------------------

r45's antenna stage database and its summary copied into a build folder of their own
(``make BUILD=... -o .../route/antennas.odb views gds``, 6 threads, beside r50), so the ECO is
the only change against r45, whose ECO of 21744b9 had been rejected at -2.64 ns.

- The ECO's extraction before its repair: setup -0.51 ns, TNS -7.50 ns, hold +0.02 ns, 63 slew
  and 40 capacitance misses (the 40 at the output pads), as in r45.
- With the 6,429 diodes disconnected during the repair, it added 33 cells (177,321 to 177,354)
  and routed 126 nets again (r45's ECO: 174 cells, 378 nets), 0 router violations; its antenna
  rounds added 140, 14 and 0 diodes and kept 110 and 9 of them (one for each gate): 0 nets over
  the ratio after 2 rounds, 0 router violations.
- After its route, on its own extraction: setup -0.38 ns, TNS -2.59 ns at slow, hold +0.05 ns;
  43 slew and 41 capacitance misses (pads included). The guard accepted it (6,695 s). Worst
  endpoints: the host registers' ``spi_rdata[1]`` (-0.38 ns), the crossbar's
  ``block_bytes[161]`` (-0.24 ns), bank 6's ``address[6]`` (-0.13 ns).
- Final views: setup +3.36 ns and hold +0.05 ns at fast, hold +0.29 ns at slow.
- Own insertion-delay check on the view SPEFs: slow fails at 3.728 ns (r45: 3.775 ns), latest
  ``u_member_tracker.decode_data[5]``, west free branch mean 3.412 ns; fast fails: bank 5's SRAM
  leads ``capture[42]`` by 0.318 ns (plan 0.35 ns; r45: 0.388 ns).

Sign-off of r52's final database is below.

r50: the flow of 9b6fc31 on r44's global route database
-------------------------------------------------------

SRAM lead stage at 1.3 ns (9cff2aa), global repair, detailed route and the antenna stage of
9b6fc31, 8 threads; the ECO was stopped at the hand-in, so there is no final database.

- SRAM lead stage (722 s): banks 0, 1, 3, 4, 5, 6 and the corner-turn SRAM 0 moved up (they led
  by 0.973 to 1.251 ns on its routes); banks 2 and 7 and corner-turn SRAM 1 led by 1.435 to
  1.587 ns.
- Global repair (1,102 s): -0.820 ns, TNS -8.57 ns after the new route; -0.252 ns, TNS -2.33 ns,
  hold +0.094 ns after the repair (r48 at 1.1 ns: -0.112 / -0.70 ns), worst the member
  tracker's lane select to its sequence registers.
- Detailed route: 0 violations after 17 iterations (its first start was killed with r51; the
  second took 4,195 s).
- Antenna stage (3,463 s): 869 nets over the ratio after the route; rounds added 1,523, 73 and
  2 diodes and kept 1,118, 59 and 2 (r45: 1,461, 68 and 2 diodes kept, all); 0 nets after 3
  rounds, each round's route at 0 violations; 3 nets over the fanout limit with diodes aside
  (the reassembly buffer's inverters ``c11962``, ``c12834`` and ``c12836``, 15, 11 and 11 loads,
  which sign-off's timing did not list on r45).

Sign-off of r52's final database, ``--only slack,electrical,clocks`` (``-j 2``, alone)
-------------------------------------------------------------------------------------------

- slack: setup -0.237 ns at slow on 2 of 47,086 endpoints (host registers ``host_addr[0]`` to
  ``spi_rdata[1]``), 0.259 ns in all (r51 on r45: -0.405 ns, 16 endpoints); typ +2.631 ns, fast
  +3.368 ns; hold +0.328 ns at slow, +0.165 ns at typ, +0.072 ns at fast.
- electrical: 3 pins over slew at slow (worst 3.074 ns at ``ANTENNA_3242/A`` and bank 4's
  ``address[10]``, limit 2.507 ns; r51: 11) and 1 over capacitance (bank 4's ``c38/Y``, 326.5 fF,
  limit 300 fF); fanout passes.
- clocks: clock pin slew at typ 236.19 ps at the sequencer's ``g_bank_select[2].select[2]``, 31
  of 22,922 pins over 150 ps, in both modes; the other 20 items pass.
