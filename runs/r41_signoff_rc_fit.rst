r41: sign-off of r39's route, and the wire estimate fitted to extraction
=======================================================================

Two things ran in this run, both on r39's routed database (main at 7c08944 with the RTL of
8363b0b, runs/r39_main_reflow.rst):

* the full sign-off, the first on a converged route since r26;
* a comparison of the flow's wire estimate with the extraction of the same route, which
  found why every stage before the detailed route read setup 1 to 2 ns better than the
  routed chip.

Database
--------

r40's ECO read -5.01 ns after its route against -2.75 ns before it, so its stage failed.
Since bb95845 the ECO stage hands on the database it read when its candidate times worse,
and keeps the candidate for reading. The ECO was not run again for this sign-off: the
final database is r39's antenna stage database, as that stage hands it on after r40's
reading. ``make -o build/flow/route/eco.odb views`` (bb95845) built the final database,
GDS (seal ring, bond pads, fill) and views from it in 6 min, and
``signoff run signoff/keatite_vcat.toml -j 3 --record`` judged it.

Sign-off
--------

SIGNOFF FAIL (not signed off): 21 checks pass, 4 fail only on pending rows that no longer fail,
rtl fails, and drc, slack, clocks and electrical stay open on their pending rows. Whole run
3 h 55 min (from 18:37 to 22:33), ``-j 3``.

.. list-table::
   :header-rows: 1

   * - Check
     - r26 (unconverged route)
     - r41 (r39's route)
   * - routing
     - 50,957 router violations, 24,344 traced shorts
     - passes; fails only because its pending row is stale (row removed)
   * - lvs
     - 5,261 shorts
     - passes; stale pending row removed
   * - antenna
     - 195 nets over, worst 763.78
     - passes (the output pads' inputs are not checked, for want of ANTENNAGATEAREA); stale row removed
   * - grid, ir
     - pass
     - pass
   * - slack, setup at slow
     - -7.93 ns, 2,101 endpoints
     - -2.68 ns, 2,141 of 47,086 endpoints, 1,734 ns in all (flow's extraction: -2.75 ns)
   * - slack, hold
     - -0.64 ns at fast (1,909)
     - -0.136 ns at fast (6), -0.014 ns at typ (3), line receiver FIFO to the tracker's decode_data
   * - clocks
     - port registers 0.78 ns, slew 579 ps
     - port registers pass; slew 195 ps at typ on 19 of 22,922 clock pins (bank 6 capture)
   * - electrical at slow
     - 592 slew, 196 capacitance
     - 242 slew (worst 4.68 ns), 121 capacitance (worst 826.9 fF)
   * - drc
     - 14,047 markers
     - no verdict: the main deck's KLayout was killed by the out-of-memory killer (13.4 GB) when a
       flow run started beside the sign-off at 21:47; the other decks: NW.b1 627, Pad.fR (bond pad
       exit length, recommended) 1,063, M2Fil.h 10 windows
   * - rtl
     - passes
     - fails: 7,986 of 22,904 registers differ, all through unmatched registers (the writer's
       head and head_copy, equal since e37f9ab, and ev_member)
   * - mutants
     - 28 of 30
     - passes, the same three survivors
   * - power
     - 129.3 mW
     - 126.0 mW

The run shared the machine with a flow run from 21:47, against the rule that a full sign-off runs
alone; the drc verdict was lost to it, and the check must run again by itself.

Wire estimate against extraction
--------------------------------

The stages up to global route time wires on OpenROAD's estimate, with per-layer resistance
and capacitance from ``set_layer_rc``; until this run these were the values shipped for the
router's estimate. The ECO and sign-off time the extraction (the kit's rules, nominal, scaled
1.12 at slow). ``scripts/rc_fit.py`` fits per-layer values to r39's routed DEF and nominal
SPEF by least squares over every signal net with at least 5 um of wire (139,517 nets):

.. list-table::
   :header-rows: 1

   * - Layer
     - capacitance, fit (fF/um)
     - capacitance, kit's estimate
     - resistance, fit (ohm/um)
     - resistance, kit's estimate
   * - Metal2
     - 0.161
     - 0.169
     - 0.437
     - 2.535
   * - Metal3
     - 0.185
     - 0.183
     - 0.440
     - 1.543
   * - Metal4
     - 0.187
     - 0.166
     - 0.438
     - 0.631
   * - Metal5
     - 0.185
     - 0.086
     - 0.440
     - 0.684
   * - Via1 to Via4 (ohm a cut)
     -
     -
     - 20.0 to 20.1
     - 2.0

The fit leaves an rms error of 6.7 fF (mean net 19.6 fF) and 1.4 ohm. On the same routed
lengths the extraction has 1.136 times the estimate's capacitance and 1.52 times its
resistance with vias. Timed in one session each (slow corner, clocks propagated, scan enable
free, the shift outputs false as in the ECO):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS (ns)
     - TNS (ns)
   * - extraction of r39's routed database, slow x1.12
     - -2.75
     - -1,999
   * - r39's global route, kit's values (the stage's own figure)
     - -0.86
     - -90.55
   * - r39's global route, fitted values, slow x1.12
     - -2.79
     - -2,261
   * - r39's routed placement, Steiner estimate, fitted values
     - -0.57
     -

Over the 2,218 endpoints that fail on the extraction, the global route with the kit's values
reads a median 1.19 ns better than the extraction, and with the fitted values 0.065 ns worse.
The worst path (lane select of member tracker lane 3 to member 23's sequence register) shows
it: the decoder's o21ai_1 drives 0.166 pF extracted, 0.112 pF on the global route with the
kit's values and 0.076 pF on the Steiner estimate. The Steiner estimate stays optimistic
with any layer values, since the global route's nets are longer than their Steiner trees
where they go round congestion.

Since 6622075 every stage from placement on estimates with the fitted values
(flow/layer_rc.tcl, generated by ``make rc-fit``; ``make rc-fit-negative`` fails the
generator on a SPEF in femtofarads and on too few nets). Global route repair therefore sees
the routed chip's delays, at the cost of more repair at that stage.

Noticed
-------

* The ECO read the SPEF of nets that have a cell's name (the tree's ``clock_split_*`` and
  ``reset_buffer_*``) as pins of those cells (STA-1652), so those nets had no parasitics in
  the ECO. The renaming that the final stage did is now a shared procedure
  (flow/rename_clashes.tcl); the ECO renames before it extracts. With every net read, the ECO's
  extraction of r39's database gives setup -2.85 ns, TNS -2,154.95 ns, hold -0.16 ns, 289 slew
  and 168 capacitance misses (r39's reading: -2.75 ns, -1,909.37 ns); sign-off reads -2.68 ns and
  1,734 ns. The flow's CLK insertion of 3.357 ns in r39 missed those clock nets too;
  sign-off's parasitics give 4.033 ns.
* Sign-off's grid check was tried again (signoff 1.6d) with the west VDD feed point moved
  to the empty die edge, on this run's database: 11 of 11 items passed again. The pending
  row grid-feed-points stays, and ``make check-sources`` stands in.
