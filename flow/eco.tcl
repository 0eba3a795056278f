source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/port_pins.tcl
source $::env(FLOW_DIR)/antenna_rounds.tcl
source $::env(FLOW_DIR)/spef_corner.tcl
source $::env(FLOW_DIR)/rename_clashes.tcl

read_corner_libraries
read_db $build/route/antennas.odb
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

set block [ord::get_db_block]
set reports $build/eco
file mkdir $reports

# ROUTE GUARD
# Repair on an unconverged route would be routed again through all of its
# violations, for slack that the next route changes anyway. A converged route
# can keep a few dozen that its last iterations did not clear, and the ECO's
# own incremental route takes them on. The stage stops above the limit, and
# also when the count cannot be read.
set route_violation_limit 200
set summary $build/route/antennas.txt
if {![file exists $summary] || ![regexp -line {^final (\d+)$} [exec cat $summary] -> violations]} {
    error "eco: no final violation count in $summary"
}
if {$violations > $route_violation_limit} {
    error "eco: the detailed route left $violations violations (limit $route_violation_limit)"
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
set_parasitics
# The extraction reads the database with the cells renamed, so that the
# SPEF and this session name them alike.
write_db $reports/source.odb
read_extraction $reports/source.odb $reports/before.spef
file delete $reports/source.odb
report_eco $reports/before.txt

# CELLS BEFORE
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The repair times the extracted wires. A net that repair creates has no
# extracted parasitics and is timed on wire-load models (EST-0027): in r40
# the repair read -0.22 ns on that basis and -5.01 ns once routed, and
# buffers it had added drove 0.73 and 0.80 pF. Setup is therefore repaired
# by sizing and pin swaps alone, which keep every net and its extraction;
# only slew, capacitance and hold repair add buffers. Timing the global
# route's wires instead was tried on r39's database: a global route made
# afresh on the routed database gave no usable estimate (+1.15 ns against
# -2.75 ns extracted) and repair_design stopped with RSZ-0074.
remove_fillers
# Diodes aside, as sign-off judges fanout (flow/antenna_rounds.tcl): on r45
# this repair gave the nets that diodes put over the fanout limit buf_1
# buffers that drove up to 0.47 pF once routed.
set aside [diodes_aside]
global_route -start_incremental
# NOT IN THE ECO YET: the clock trim (flow/clock_trim.tcl), the SRAM lead on
# extracted wires (lead_sram_feeds 1.1), the split of slow clock leaves
# (split_wide_leaves ... 120 0.15) and the hold trim (flow/hold_trim.tcl).
# With them, on r50's antenna database, the ECO routed 236 nets with 0
# violations and then crashed twice in the antenna repair after its route
# (dbInst::getBBox in RepairAntennas::setDiodeLoc, runs r53b and r53c), the
# second time with every buffer that the trims took out still in the
# database, disconnected. The cause is not traced, so the ECO runs without
# them.
unset_case_analysis [get_ports TEST]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports TEST]
# Every failing endpoint is worked on, not the worst alone: on r38's
# extracted route the clock gate enables of the member tracker fail by
# 1.7 ns through buf_1 fanout buffers and a nand3_1 of 1.85 ns that no
# earlier pass sized.
repair_timing -setup -sequence sizeup,swap -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 5
source $::env(FLOW_DIR)/shift_hold.tcl
diodes_back $aside

# Only new and resized cells may move: the others are locked while the
# placer legalizes, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)] &&
        [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# MOVES
# r40's legalisation moved some cell 267 um. Every resized cell that moved
# more than 10 um is listed, with its distance, for reading against the
# slack after the route.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        continue
    }
    lassign [lindex $before($name) 1] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    if {$distance > 10.0} {
        lappend moved [list $distance $name [[$inst getMaster] getName]]
    }
}
set channel [open $reports/moved.txt w]
puts $channel "cells moved over 10 um by the ECO's legalisation: [llength $moved]"
foreach entry [lsort -real -decreasing -index 0 $moved] {
    puts $channel [format "%8.1f um  %s  %s" {*}$entry]
}
close $channel
puts "eco: [llength $moved] resized cells moved over 10 um (moved.txt)"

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
# Fillers are out at this point, so they are left out of both counts.
set cells_before 0
foreach name [array names before] {
    if {![string match sg13g2_fill_* [lindex $before($name) 0]]} {
        incr cells_before
    }
}
puts "eco: $cells_before cells before, [llength [$block getInsts]] after (fillers aside), [dict size $dirty] nets rerouted"
global_route -end_incremental -verbose
# The wires go only after the global route's incremental end. Destroyed
# before it (r39), they sent the rerouted nets' guides up to 1.2 mm round
# through the bank array's middle channel (82 nets over 700 um beyond their
# pins); destroyed after it, on the same repair, none (worst 646 um, as the
# detailed route of the main flow).
foreach net [dict values $dirty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set port_nets [hold_port_nets]
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
release_port_nets $port_nets
puts "eco: $violations routing violations"

# ANTENNAS
# Rerouted nets broke the ratio again: 59 nets after the ECO's route on r30.
lassign [repair_antenna_rounds $reports $violations] rounds antenna_nets violations fanout
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $reports/antenna.txt

# The ECO's database is a candidate until the guard below has read it.
set candidate $reports/candidate.odb
write_db $candidate

# REPORTS
read_extraction $candidate $reports/after.spef
report_eco $reports/after.txt

# GUARD
# The ECO must not hand on a database that times worse than the one it read.
# In r39 the ECO's route sent rerouted nets up to 1.2 mm round, and setup
# went from -2.75 ns to -14.44 ns; in r40, -5.01 ns. A worse candidate is
# rejected: the stage then hands on the antenna stage's database unchanged,
# and says so in eco/verdict.txt and the log. The candidate stays in
# eco/candidate.odb for reading. A slack that cannot be read stops the stage.
proc worst_setup {file} {
    if {![regexp -line {^worst slack max (\S+)$} [exec cat $file] -> slack] || ![string is double -strict $slack]} {
        error "eco: no setup slack in $file"
    }
    return $slack
}
set setup_before [worst_setup $reports/before.txt]
set setup_after [worst_setup $reports/after.txt]
if {$setup_after < $setup_before - 0.05} {
    set verdict "rejected: setup after the ECO's route $setup_after ns, before it $setup_before ns; eco.odb is the antenna stage's database"
    file copy -force $build/route/antennas.odb $build/route/eco.odb
} else {
    set verdict "accepted: setup after the ECO's route $setup_after ns, before it $setup_before ns"
    file copy -force $candidate $build/route/eco.odb
}
set channel [open $reports/verdict.txt w]
puts $channel $verdict
close $channel
puts "eco: $verdict"
