run,date,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2 (cells and macros)
r01_pad_ring,2026-12-21,cf7ae98,pad ring DRC (KLayout full deck without density),,,,,0,
r02_scan_order,2026-12-21,c53ded9,scan replacement (crash before the reorder),,,,,,
r03_timing_driven,2026-12-21,c53ded9,global placement (timing-driven mode aborted),,,,,,
r04_legalizer,2026-12-21,cf7ae98,legalization (stalled with partial blockages),,,,,,
r05_pad_straps,2026-12-21,fdf65ee,CI checks (8 supply pads without a strap),-12.67,-18545.73,,0.0995,,6222107
r06_first_placement,2026-12-21,f2051a0,legalized global placement,-17.32,-30824.41,,0.0995,,6220633
r07_floorplan_check_negative,2026-12-21,f2051a0,floorplan check on a bad input (fails as intended),,,,,,
r08_setup_repair,2026-12-21,f2051a0,detailed placement with setup repair,-0.76,-220.93,,0.0995,,6234729
r09_placed,2026-12-21,9ec4d0c,detailed placement with setup repair,-0.66,-60.78,,0.0987,,6231142
r10_placed,2026-12-21,a72a1bd,detailed placement with setup repair,-1.40,-997.98,,0.0991,,6289517
r11_placed,2026-12-21,bbbd977,detailed placement with setup repair,-1.23,-686.49,,0.0991,,6298620
r12_grid_spine,2026-12-21,01ebe69,power grid (check_power_grid on both nets),,,,,,
r13_stitched,2026-12-21,9ac05e5,detailed placement with stitched scan chains and setup repair,-0.82,-348.80,,,,6295472
r14_clock_tree,2026-12-21,c199573,clock tree with setup and hold repair (both corners in one session),-0.47,-49.41,0.10,,,6603341
r15_placed,2026-12-21,9f4d5a2,detailed placement with setup repair,-0.42,-10.76,,,,6292364
r16_global_route,2026-12-21,c199573,global route (overflow 90305; stopped),,,,90305,,
r17_spine_free,2026-12-21,0c917cc,global route (overflow 79355; stopped),-0.75,-16.61,0.10,79355,,6421391
r18_wide_spine,2026-12-21,0eb404d,global route (overflow 63851; stopped),-0.41,-6.49,0.10,63851,,6767036
r19_blocked_bands,2026-12-22,0debb6a,global route (did not converge with the tree's non-default rules; stopped),-0.53,-4.59,0.08,1919,,
r20_system_bus,2026-12-22,ee692ab,clock tree (bus cells moved after the chain order),-0.31,-3.40,0.10,,,
r21_system_bus,2026-12-22,ad4a25d,global route without overflow; detailed route stopped after 2 rounds (73644 violations),-5.01,-1404.78,-1.68,0,73644,6796801
r22_corner_turn,2026-12-22,ee692ab,clock tree (corner-turn macros beside bank row 3; dropped),-2.23,-504.41,0.10,,,
r23_corner_turn_south,2026-12-22,ad4a25d,detailed placement (corner-turn macros at the south-west corner; dropped),-1.70,-472.31,,,,
r24_first_full_pass,2026-12-22,acc8337,routed GDS and full sign-off (detailed route stopped after its first round),-7.93,-1843,-0.64,0,73644,6796801
r25_corner_turn_west,2026-12-22,924e67c,global route (corner-turn macros turned against the west core edge),-1.04,-246.57,-0.37,0,,6785068
r26_full_signoff,2026-12-22,9b98520,routed GDS and a completed full sign-off in both modes (detailed route stopped after its second iteration),-7.93,-1843,-0.64,0,73644,6796801
r27_sequencer_paths,2026-12-23,0061506,global route (refill cursor stepped in each group; bank select registered per byte lane),-1.15,-147.55,-0.35,0,,6794742
r29_straps_fill_bond,2026-12-23,3ff349e,GDS of r26's routed database with redrawn pad strap vias and fill and bond pads (no new route),,,,,,6796801
r28_clock_tree,2026-12-23,c698f39,global route (clock tree as trunk and regional branches; reset trees),-1.08,-271.26,-0.10,0,,6915235
r30_merged_global_route,2026-12-23,49aa665,detailed route of the merged flow to convergence (sequencer RTL; trunk clock tree; padding; Metal2 0.65; timing at global route),-2.71,-386.00,-0.03,0,0,6941001
r33_route_pin_density,2026-12-23,402e4f2,detailed route iteration 1 of the stepped stage (stopped by hand; padded placement and pin access on the r25 floorplan; Metal2 0.25),-1.13,-296.88,-0.47,0,66450,6792147
r31_clock_tree_second,2026-12-23,484ca66,clock tree (channels tapped per bank column; leaf nets split to a 120 um span; shift-mode hold repair); quick global route estimate only,-0.42,-4.07,0.10,,,6981916
r32_rtl_paths,2026-12-23,e37f9ab,placement (crossbar block stage; sequencer lists of four places; tracker one-hot select; corner turn output register; writer head copy),-0.36,-4.41,,,,6508000
r34_main_global_route,2026-12-23,93a5e0f,global route of main (r32 RTL; r31 tree; Metal2 0.65): nets sent round beside the corner-turn macros,-11.06,-6080.72,-2.25,0,,7162761
r35_antenna_eco_stages,2026-12-23,dbd0b34,antenna stage and ECO on r30's converged route (port nets held special; extraction in its own session): 0 router violations each,-4.12,-479.23,-0.09,0,0,
r36_sram_lead,2026-12-23,d2d8c00,clock tree on r34's placement (SRAM lead checked against all registers and again after repair),-0.43,-4.42,0.10,,,
r37_route_adjustments,2026-12-23,31b59e8,global route of r34's tree with Metal2/Metal4/Metal5 adjusted 0.5/0.1/0.1,-0.71,-62.40,0.05,0,,7115584
r38_main_route,2026-12-23,31b59e8,clock tree; global route; detailed route to 0 violations in 23 iterations; antenna stage (2 nets left); flow extraction,-2.11,-69.17,0.04,0,,7119917
r39_main_reflow,2026-12-23,7c08944,"placement to ECO with the RTL of 8363b0b: global route -0.86 ns; detailed route 2 violations then 0 after the antenna stage; ECO route detours (flow extraction, slow x1.12)",-14.44,-6232.19,0.05,0,0,7176120
r40_eco_wires_after,2026-12-23,f86990a,"ECO on r39 with the wires destroyed after the incremental end: no detours (+63 mm of wire, was +578 mm); setup still worse than before, guard failed",-5.01,-1925.67,0.03,0,0,
r41_signoff_rc_fit,2026-12-23,bb95845,"full sign-off of r39's antenna stage database (no ECO): SIGNOFF FAIL; routing, lvs, antenna clean; drc without verdict (main deck killed for memory); rtl fails on unmatched registers; wire estimate fitted to r39's extraction",-2.68,-1734,-0.136,0,,
r42_fitted_estimate,2026-12-23,7019f5c,"placement to global route with the fitted wire estimate: setup repair -2.00 to -0.02 ns, stage end -1.81 ns; CLK registers up to 3.724 ns on the tree's estimate",-1.81,-249.94,0.03,0,,
r43_tree_feed,2026-12-24,d10d13e,"placement to global route, stopped at the second repair (EST-0104); the tree's SRAM leaves loaded its balance chains (latest CLK register 4.31 ns)",-1.81,-249.94,0.03,,,
r44_feed_second_repair,2026-12-24,d0240e2,"tree with SRAM feed buffers (latest CLK register 3.625 ns on the estimate); global route -1.83 ns after its antenna diodes (-0.43 ns after its second repair); detailed route 0 violations in 22 iterations; antenna stage 0 nets after 3 rounds; final stage without ECO; flow extraction at slow",-1.57,-46.51,0.03,0,0,
r45_global_repair,2026-12-24,21744b9,"global repair stage on r44's global route database: -0.187 ns, TNS -0.29 ns, hold +0.099 ns, 703 nets over the antenna ratio; detailed route stopped in its third iteration (70,681 and 24,929)",-0.19,-0.29,0.10,0,,
r46_clock_balance_probe,2026-12-24,21744b9,"probe, not kept: clock branches balanced by delay buffers on the global repair's routes of r44's database (latest CLK register 4.223 to 3.896 ns on global route parasitics, 4.073 ns after SRAM feeds moved and another route); the repair then stopped with EST-0104",,,,0,,
r47_clock_balance_probe,2026-12-24,21744b9,"probe, not kept: the same balance as a stage of its own; its route of the same database put the west strip's detour on the gated tree instead (latest register 4.265 ns), so a balance on one route does not carry to the next; stopped after the balance",,,,0,,
r45_route_eco,2026-12-24,21744b9,"r45 continued: detailed route 0 violations in 22 iterations, antennas 0 nets after 3 rounds, ECO rejected (-2.64 ns after its route); final = antenna stage database; flow extraction at slow; insertion 3.775 ns, SRAM lead at fast 0.388 ns; 95 fanout misses from antenna diodes",-0.51,-7.50,0.02,0,0,
r48_sram_lead,2026-12-24,10f700f,"SRAM lead stage and global repair on r44's global route database (-0.112 ns, TNS -0.70 ns, hold +0.030 ns); route 0 violations in 22 iterations; antennas 0 nets; no ECO; flow extraction: hold -0.09 ns at fast (member tracker), insertion 3.931 ns, bank 1 SRAM lead 0.344 ns at fast",-0.53,-9.42,-0.09,0,0,
r51_full_signoff,2026-12-24,21744b9,"full sign-off of r45's final database at -j 3, killed by the out-of-memory killer after 2 h 20 min (sign-off process 25.7 GB, drc extra0 13.9 GB); 18 checks reported: setup -0.405 ns at slow (16 endpoints), hold +0.043 ns at fast, 11 slew pins, fanout passes (diodes aside); no drc, lvs, clocks or rtl verdict",-0.405,-2.175,0.043,,,
r52_eco_diodes,2026-12-24,9b6fc31,"ECO with antenna diodes disconnected during repair, on r45's antenna stage database: 126 nets rerouted, 0 violations, antennas 0 nets in 2 rounds; accepted; final and views; flow extraction; insertion 3.728 ns at slow, bank 5 SRAM lead 0.318 ns at fast",-0.38,-2.59,0.05,0,0,
r50_sram_lead_13,2026-12-24,9b6fc31,"SRAM lead 1.3 ns on r44's global route database, global repair -0.252 ns / TNS -2.33 ns (GRT), route 0 violations in 17 iterations, antennas 0 nets in 3 rounds with one diode per gate (1,179 kept of 1,598 added); ECO stopped at the hand-in, no final database",-0.252,-2.33,0.094,0,0,
r52_signoff_timing,2026-12-24,9b6fc31,"signoff --only slack,electrical,clocks on r52's final database: setup -0.237 ns on 2 endpoints, hold +0.072 ns at fast, 3 slew and 1 capacitance misses, clock pin slew at typ 236 ps on 31 pins",-0.237,-0.259,0.072,,,
r52b_decks,2026-12-25,9b6fc31,"signoff --only drc,lvs,routing,rtl on r52's final GDS and database, extra rules left out (a first try with them stopped after 2 h 45 min, extra deck 19.0 GB unfinished): drc 3 of 11 items (M2Fil.a2 30,715 from the Metal2 gap fill, Pad.fR 1,063 at the flow platform's bond pads, NW.b1 111); routing passes 5 of 5; lvs and rtl killed for memory (no verdict)",,,,,31889,
r53_eco_trims,2026-12-25,6e0e7ce,"ECO with clock trim, SRAM lead at 1.1 ns on extracted wires, clock leaf split and hold trim, on r50's antenna database: r53 killed for memory beside r52's decks; r53b and r53c routed 236 nets with 0 violations, then crashed in the antenna repair (signal 11); before its repair: -0.67 ns, TNS -12.51 ns, hold +0.06 ns; 3 delay buffers and 20 hold cells taken out, 24 clock leaves split; no final database",-0.67,-12.51,0.06,,0,
r54_fill,2026-12-25,c30a6ff,"flow/fill.py alone on r52's stream GDS (own counts): Metal2 gap pieces cut at 5.4 um before the opening, 0 over 5 um in x or y (29,693 in r52), the east strip's 800 um Metal2 windows 27.9 to 30.7% (29.2 to 33.0 uncut); not through sign-off",,,,,,
r55_global_repair,2026-12-25,2b598a3,"tree stage of 541c5b1 (1,413 leaf nets split by span, r44 1,092) on r44's placement (its pad straps from before 1e4c0b5); global route 0 overflow (Metal2 34.2%); global repair with the antenna diodes connected: -0.242 ns, TNS -3.13 ns, hold +0.100 ns (GRT)",-0.242,-3.13,0.100,0,,
r55_grepair_aside,2026-12-25,f3c57b8,"global repair with the antenna diodes disconnected (f3c57b8): EST-0104 with the disconnection after the estimate, after a new estimate and inside the incremental session; disconnected as the database was read: -0.008 ns on the repair's estimate, -0.883 ns, TNS -96.29 ns after the diodes came back and were routed (GRT); taken out",-0.883,-96.29,0.097,0,,
r56_eco_sessions,2026-12-25,0e7062e,"ECO in two sessions with the trims on r50's antenna database (6 threads): ANTENNA_ name gap traced as the crash (r56), DPL-0033 from a locked moved feed buffer (r56b), DRT-0297 from renaming between rounds (r56c); r56d ran to its end: 2 antenna rounds, 0 nets, 0 routing violations; rejected by its guard at -0.76 ns against -0.67 ns before (flow extraction)",-0.76,-12.49,0.05,,0,
r55p_signoff_timing,2026-12-25,c78fc9f,"r55's antenna stage database taken as final (no ECO), signoff --only slack,electrical,clocks: setup -0.466 ns on 62 endpoints (TNS -6.157 ns), hold +0.067 ns, 6 slew misses (2.547 ns), clocks pass (clock pin slew 74.8 ps at typ); own insertion check 4.318 ns max at slow (west gated branch mean 3.917 ns); route 1 violation after 24 iterations, antennas 1 net after 3 rounds",-0.466,-6.157,0.067,0,1,
r60_global_route,2026-12-25,20e88e1,"flow from synthesis on the RTL of 8363b0b, 8 threads: placement -0.51 ns (TNS -10.95 ns, estimate); tree 11,634 hold buffers; global route stage -0.401 ns (TNS -5.76 ns, hold +0.101 ns) after its second repair, -0.830 ns after its antenna diodes; stopped there",-0.401,-5.76,0.101,0,,
r60_clock_corridor,2026-12-25,66a2ef6,"probe on r60's global route database routed again as reroute.tcl does: Metal4 blocked between the core's west edge and the corner-turn macros takes the latest CLK register from 4.373 to 3.841 ns at slow on the global routes (west free top net 0.486 -> 0.116 ns); kept in reroute.tcl",,,,,,
r61_global_route,2026-12-26,66a2ef6,"flow from synthesis on the mended RTL (b5f5e02): 107,551 cells (sign-off size, buffers and ties aside); placement -0.49 ns (TNS -27.58 ns); tree -0.603 ns, 11,548 hold buffers; global route stage -4.196 ns (TNS -2,072.28 ns) after its second repair, its antenna repair still running after two hours; not traced",-4.196,-2072.28,0.087,0,,
r62_global_route,2026-12-26,6475509,"r61's tree database; the gap between the corner-turn macros cleared (largest move 244 um); global route stage -2.224 ns after the first repair, -5.864 ns (TNS -161.34 ns) after the second, antenna repair in five rounds (1,740 diodes, 0 nets) in minutes; 63 min",-5.864,-161.34,-0.007,0,,
r62_global_repair,2026-12-26,260195c,"SRAM lead: routed again -4.902 ns with 0 overflow after about 40 rounds; global repair: routed again -1.297 ns (TNS -101.35 ns, hold -0.883 ns), repair estimate -0.562 ns, -8.547 ns (TNS -5,999.93 ns, hold -0.689 ns) after the incremental end",-8.547,-5999.93,-0.689,0,,
r62_fresh_route,2026-12-26,a193015,"global repair with a fresh route after the repair (7 threads): -2.537 ns (TNS -299.67 ns), hold -1.726 ns with the worst tenth of nets kept first; a copy with no share (the stage of 0e8a840): -2.276 ns (TNS -406.55 ns), hold -1.359 ns; bank 5's SRAM clock feed at 1.12 pF",-2.276,-406.55,-1.359,0,,
r62_metal2_probe,2026-12-26,dc57f06,"r62's SRAM lead database routed as the reroute does with Metal2 adjusted 0.3 (0.5 before), no repair: 8 rounds to clear overflow (about 40 at 0.5), -0.609 ns (TNS -0.69 ns, SMISO; CLK -0.08 ns), hold +0.070 ns, 42 slew and 41 capacitance misses (0.5: -1.297 ns, hold -0.883 ns, 188 and 65)",-0.609,-0.69,0.070,0,,
r63_global_route,2026-12-26,260195c,"routability-driven global placement from r61's grid database: placement -0.67 ns (TNS -4.28 ns), tree -1.42 ns, 19 rounds on the first route (r61: 19), 816 slew and 298 capacitance misses before repair; global route stage -1.937 ns after its second repair; stopped in its SRAM lead stage; the mode taken out at ce29ee0",-1.937,-370.50,,0,,
r62_global_repair_metal2,2026-12-26,dc57f06,"SRAM lead and global repair from r62's global route stage database (6475509) with Metal2 adjusted 0.3, 8 threads: SRAM lead routed again -0.607 ns, hold +0.079 ns; global repair -0.576 ns (TNS -0.81 ns, SMISO; CLK -0.07 ns), hold +0.080 ns, 42 slew and 41 capacitance misses after its fresh route; 822 nets over the antenna ratio left to the antenna stage; 0 overflow",-0.576,-0.81,0.080,0,,
r64_global_repair,2026-12-26,656c1c9,"the checkout's flow from r61's tree database (RTL of b5f5e02), Metal2 adjusted 0.3, 8 threads: global route stage -0.88 ns (TNS -16.93 ns) after its repairs and antenna diodes, 34 min; SRAM lead 11 min, bank 5 leads by 0.903 ns; global repair -0.61 ns (TNS -1.09 ns, SMISO), hold +0.06 ns",-0.61,-1.09,0.06,0,,
r64_detail_route,2026-12-26,656c1c9,"detailed route of r64's global repair database, 8 threads, 117 min: 107,621 violations after the first iteration, 0 after 23",,,,0,0,
r62_detail_route,2026-12-26,656c1c9,"detailed route of r62's global repair database (dc57f06), 8 threads, 110 min: 107,010 violations after the first iteration, 1 after 26 (a Metal3 short to VSS); antenna stage 75 min, 3 rounds, each route at 0 violations, 1 net over the ratio left",,,,0,0,
r62_eco_final,2026-12-26,656c1c9,"ECO of r62's antenna database: before it -0.64 ns (TNS -14.86 ns), hold +0.07 ns on the flow's extraction; after its route and 2 antenna rounds -0.63 ns (TNS -4.31 ns), hold +0.09 ns, 0 routing violations, 0 nets over the antenna ratio, kept; final database and GDS written; sign-off rtl passes on it",-0.63,-4.31,0.09,0,0,
r64_eco_stopped,2026-12-26,656c1c9,"second ECO session of r64 stopped by the out-of-memory killer (openroad 8.7 GB) beside sign-off runs on r62 and r65; not run again, r65 replaces it",,,,,,
r62d,2026-12-26,51ac6c9,"sign-off --only drc on r62's GDS, the kit's extra rules left out, 74 min: 3 of 4 items pass; NW.b1 111 markers at the corner-turn SRAMs' edges (tool row); M2Fil.a2 and Pad.fR gone",,,,,111,
r62l2,2026-12-26,51ac6c9,"sign-off --only lvs,routing,ir,power on r62's final database: lvs 22 of 22 (3 h 8 min), routing 5 of 5, ir 0.72% VDD and 0.69% VSS, power 129.4 mW, all pass; antenna passed in r62l before the out-of-memory killer stopped that run",,,,,,
r62_eco_probe,2026-12-26,c6d403b,"ECO first session on r62's antenna database up to its incremental global route, no detailed route, 3 threads: 53 weak drivers buffered, legalised, 185 nets rerouted globally, 0 overflow; 0.00 ns and hold +0.10 ns on estimated wires for the changed nets",,,0.10,0,,
r65_global_repair,2026-12-26,e1a8ec2,"the checkout's flow whole from synthesis, RTL of e1a8ec2, 12 threads: 108,083 cells; tree stage -0.94 ns (TNS -13.48 ns), hold -0.06 ns; global route stage -0.35 ns (TNS -1.84 ns), hold +0.10 ns; SRAM lead: least 1.158 ns (bank 4); global repair -0.39 ns (TNS -2.65 ns), hold +0.09 ns, 825 nets over the antenna ratio left",-0.39,-2.65,0.09,0,,
r65_detail_route,2026-12-26,e1a8ec2,"detailed route of r65's global repair database, 12 threads, 98 min: 108,816 violations after the first iteration, 0 after 23; 826 nets over the antenna ratio",,,,0,0,
r65_antennas,2026-12-26,e1a8ec2,"antenna stage of r65's routed database, 12 threads, 60 min: 3 rounds (1,613, 67 and 6 diodes added; 488, 9 and 0 taken out), each route at 0 violations; 3 nets over the ratio left; ECO started",,,,0,0,
r66_global_route,2026-12-27,4d38769,"the checkout's flow whole from synthesis, RTL and flow of e1a8ec2, 12 threads (r65's inputs): tree stage -0.94 ns (TNS -13.48 ns), hold -0.06 ns; global route stage -0.35 ns (TNS -1.84 ns), hold +0.10 ns, 0 overflow; each figure r65's",-0.35,-1.84,0.10,0,,
r66_global_repair,2026-12-27,4d38769,"SRAM lead: least 1.158 ns (bank 4); global repair -0.39 ns (TNS -2.65 ns), hold +0.09 ns, 0 overflow, 825 nets over the antenna ratio left; each figure r65's",-0.39,-2.65,0.09,0,,
r66_detail_route,2026-12-27,4d38769,"detailed route of r66's global repair database, 12 threads, 84 min: 108,816 violations after the first iteration, 0 after 23 (r65's counts)",,,,0,0,
r66_antennas,2026-12-27,4d38769,"antenna stage of r66's routed database, 12 threads, 55 min: 3 rounds (1,613, 67 and 6 diodes added; 488, 9 and 0 taken out), each route at 0 violations; 3 nets over the ratio left (r65's counts)",,,,0,0,
r66_eco_first,2026-12-27,4d38769,"ECO first session on r66's antenna database, 12 threads, 87 min: before it -0.90 ns (TNS -56.70 ns), hold +0.04 ns on its extraction; 66 weak drivers buffered, 60 cells sized up, 17 hold buffers, 6 clock delay buffers trimmed; 321 nets routed again, 0 violations after 22 iterations; second session started",-0.90,-56.70,0.04,0,0,
