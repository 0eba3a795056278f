source $::env(FLOW_DIR)/settings.tcl

read_corner_libraries
read_db $build/route/routed.odb
read_constraints 1
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports SCAN_EN]
# Timed one corner at a time by sign-off, as in the clock tree stage.
set_false_path -to [get_ports {SD[*] SGRP[*] SVAL}]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells -hier -filter "ref_name =~ sg13g2_dlygate*"]
# Hold repair had put buffers between ports and their pads (LD[1], LD[10], LJ1).
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells pad_*] -filter "name == pad"]]

set block [ord::get_db_block]
set reports $build/eco
file mkdir $reports

# UNCONVERGED ROUTE
# Repair on a route that still has thousands of violations would be routed
# again through all of them, for slack that the next route changes anyway.
# Above the limit the routed database passes through unchanged.
set eco_violation_limit 1000
set drc_report $build/route/drc.rpt
if {![file exists $drc_report]} {
    error "no detailed route report $drc_report"
}
set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
if {$violations > $eco_violation_limit} {
    puts "eco: skipped, the detailed route left $violations violations (limit $eco_violation_limit)"
    write_db $build/route/eco.odb
    exit
}

# PARASITICS
# The routed wires are extracted once, and both corners read the same file.
set_parasitics
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $reports/before.spef
read_spef -corner slow $reports/before.spef
read_spef -corner fast $reports/before.spef

report_worst_slack -max > $reports/before.txt
report_worst_slack -min >> $reports/before.txt
report_tns >> $reports/before.txt
puts [exec cat $reports/before.txt]

# CELLS BEFORE
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Only new and resized cells may move: the others are locked while the
# placer legalizes, and placed again afterwards.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
repair_timing -setup -repair_tns 0 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 5
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# DIRTY NETS
# A net loses its wires when a cell on it is new, resized or moved, so that
# the detailed router connects it afresh.
set dirty {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [dict values $dirty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [expr {[llength [array names before]]}] cells before, [llength [$block getInsts]] after, [dict size $dirty] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $reports/antenna.txt

write_db $build/route/eco.odb
