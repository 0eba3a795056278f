source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/spef_corner.tcl

# One corner to a session: with several loaded, a fast view would take the
# slow corner's clock-to-output.
set view $::env(FLOW_VIEW)
switch $view {
    slow {set corner slow_1p08V_125C; set pads slow_1p08V_3p0V_125C; set memories slow_1p08V_125C}
    typ {set corner typ_1p20V_25C; set pads typ_1p2V_3p3V_25C; set memories typ_1p20V_25C}
    fast {set corner fast_1p32V_m40C; set pads fast_1p32V_3p6V_m40C; set memories fast_1p32V_m55C}
    default {error "unknown view $view"}
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${pads}.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${memories}.lib
}
set final $build/final
read_db $final/$top.odb

# PARASITICS
# Every corner takes the kit's one rule file fitted to a reference extractor.
# Its min, nom and max files, which the kit's own configuration leaves unused,
# read 2 to 3.5 times the capacitance on the same nets. The corner's
# capacitance scale goes into the SPEF's unit (flow/spef_corner.tcl).
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $final/${top}_$view.nominal.spef
write_corner_spef $final/${top}_$view.nominal.spef $view $final/${top}_$view.spef
file delete $final/${top}_$view.nominal.spef
read_spef $final/${top}_$view.spef

read_constraints 1

# REPORTS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $final/setup_$view.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $final/hold_$view.txt
report_worst_slack -max > $final/summary_$view.txt
report_worst_slack -min >> $final/summary_$view.txt
report_tns >> $final/summary_$view.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final/summary_$view.txt
puts [exec cat $final/summary_$view.txt]

# TIMING VIEW
write_timing_model -library_name ${top}_$view $final/${top}_$view.lib
