source $::env(FLOW_DIR)/eco_session.tcl
source $::env(FLOW_DIR)/clock_walk.tcl
source $::env(FLOW_DIR)/clock_trim.tcl
source $::env(FLOW_DIR)/hold_trim.tcl
source $::env(FLOW_DIR)/weak_drivers.tcl

eco_open $build/route/antennas.odb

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
# The clock tree's delay buffers are trimmed on the extracted arrivals, and
# SRAMs that then lead their registers by too little are hung higher
# (flow/clock_trim.tcl). 1.1 ns at slow on extracted wires: the fast lead
# was 0.37 to 0.40 times the slow one on r39's, r44's and r52's extraction,
# against 0.35 ns asked at fast.
set trimmed_nets [trim_clock_delays $reports/clock_trim.txt]
set channel [open $reports/sram_lead.txt w]
lead_sram_feeds 1.1 $channel
close $channel
puts [exec cat $reports/sram_lead.txt]
# Leaf nets that span more than 120 um and give a clock pin over 0.15 ns of
# slew at slow get a buffer beside each group of their pins. The tree
# stage's split passed over every net that held one of the builder's dummy
# loads: in r52 channel leaves of up to 840 um gave 236 ps of clock pin slew
# at typ (limit 150 ps); typ's 142 to 150 ps were 181 to 190 ps at slow.
# Split on span alone, 316 nets would have taken 1,251 buffers on r52.
set split 0
foreach pad {pad_CLK pad_LCLK pad_SCK} {
    incr split [split_wide_leaves [[[$block findInst $pad] findITerm p2c] getNet] clock_leaf_eco 120 0.15]
}
puts "eco: clock leaf nets split by span: $split"
# Hold cells on failing setup paths that hold does not need (flow/hold_trim.tcl).
set trimmed_nets [concat $trimmed_nets [trim_hold_buffers $reports/hold_trim.txt]]
unset_case_analysis [get_ports TEST]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports TEST]
buffer_weak_drivers $reports/weak_drivers.txt 2.0
# Every failing endpoint is worked on, not the worst alone: on r38's
# extracted route the clock gate enables of the member tracker fail by
# 1.7 ns through buf_1 fanout buffers and a nand3_1 of 1.85 ns that no
# earlier pass sized.
repair_timing -setup -sequence sizeup,swap -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 5
source $::env(FLOW_DIR)/shift_hold.tcl
diodes_back $aside

# Only new, resized and moved cells may move: the others are locked while
# the placer legalizes, and placed again afterwards. The SRAM lead moves a
# feed buffer beside its new tap; locked there, it overlapped the clock root
# buffer (r56, DPL-0033 after the antenna repair).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)] &&
        $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
# The nets that a removed clock buffer joined keep their cells as they were.
foreach net $trimmed_nets {
    dict set dirty [$net getName] $net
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
foreach net [concat [dict values $dirty] [taken_out_nets]] {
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

# The trims' buffers and their emptied nets go before the database is
# written, so that the antenna session reads none of them.
puts "eco: [destroy_taken_out] buffers taken out by the trims destroyed"

# The antenna repair runs in a session of its own (flow/eco_finish.tcl). In
# one session with the trims, the ECO crashed twice in that repair after a
# clean route (signal 11, dbInst::getBBox in RepairAntennas::setDiodeLoc,
# runs r53b and r53c), where the antenna stage, in a session of its own
# after the detailed route, never has.
write_db $reports/routed.odb
set channel [open $reports/routed.txt w]
puts $channel "final $violations"
close $channel
