# ECO SESSION
# The ECO runs in two sessions (flow/eco.tcl, flow/eco_finish.tcl) that open
# their database alike and time it on the same extracted wires.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/port_pins.tcl
source $::env(FLOW_DIR)/antenna_rounds.tcl
source $::env(FLOW_DIR)/spef_corner.tcl
source $::env(FLOW_DIR)/rename_clashes.tcl

proc eco_open {db} {
    global dont_use signal_layers
    read_corner_libraries
    read_db $db
    # Before the SPEF is read: a net that has a cell's name loses its parasitics.
    rename_clashing_cells
    read_constraints 1
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports SCAN_EN]
    # Timed one corner at a time by sign-off, as in the clock tree stage.
    set_false_path -to [get_ports {SD[*] SGRP[*] SVAL}]
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers -clock Metal4-Metal5
    # Only the output stage's delay cells are fixed. The flag is kept in the
    # database, and on hold buffers it stopped hold repair (RSZ-3009).
    set_dont_touch [get_cells u_core.u_output_stage.* -filter "ref_name =~ sg13g2_dlygate*"]
    # Hold repair had put buffers between ports and their pads (LD[1], LD[10], LJ1).
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells pad_*] -filter "name == pad"]]
}

# PARASITICS
# The routed wires are extracted, and each corner reads the nominal file with
# its own capacitance scale (flow/spef_corner.tcl). Extraction runs in a
# session of its own, because it merges the router's short jogs into diagonal
# segments, which then stopped the incremental route with DRT-1010 (run r30).
proc read_extraction {db spef} {
    exec env FLOW_EXTRACT_DB=$db FLOW_EXTRACT_SPEF=$spef openroad -no_init -exit \
        $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        set scaled [file rootname $spef]_$corner.spef
        write_corner_spef $spef $corner $scaled
        read_spef -corner $corner $scaled
    }
}
proc report_eco {file} {
    report_worst_slack -max > $file
    report_worst_slack -min >> $file
    report_tns >> $file
    set channel [open $file a]
    puts $channel "slew violations [sta::max_slew_violation_count]"
    puts $channel "capacitance violations [sta::max_capacitance_violation_count]"
    close $channel
    puts [exec cat $file]
    report_check_types -max_slew -max_capacitance -violators >> $file
    # The worst setup paths, with slew, load and fanout on every pin, for
    # reading where a round gains or loses.
    set paths [file rootname $file]_paths.txt
    report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $paths
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pins} -digits 3 >> $paths
}
