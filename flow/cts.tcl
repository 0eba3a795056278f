source $::env(FLOW_DIR)/settings.tcl

read_corner_libraries
read_db $build/place/placed.odb
read_constraints
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells -hier -filter "ref_name =~ sg13g2_dlygate*"]
# Hold repair had put buffers between ports and their pads (LD[1], LD[10], LJ1).
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells pad_*] -filter "name == pad"]]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCKS OFF THE TREE
# The macros are clocked from a branch of their own (below), so they are
# taken off the clock net while the register tree is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] eq "NULL"} {
        error "[$inst getName]/A_CLK is unconnected"
    }
    lappend macro_pins $pin
    $pin disconnect
}
if {[llength $macro_pins] != 10} {
    error "found [llength $macro_pins] macro clock pins, not 10"
}

# MIDDLE GAP
# The floorplan keeps the middle gap between the bank rows free of cells. It
# holds the core centre, where the tree's root buffers belong, so its
# blockage is lifted here. Later cells are repair buffers only.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set lifted 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $centre_x && $centre_x < [$box xMax] && [$box yMin] < $centre_y && $centre_y < [$box yMax]} {
        if {[$blockage getMaxDensity] != 0.0 && [$blockage getMaxDensity] < 100.0} {
            error "the blockage over the core centre is not a hard one"
        }
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
if {$lifted != 1} {
    error "found $lifted blockages over the core centre, not 1"
}

# REGISTER TREES
# The kit's fanout limit of 8 binds the tree as well, so leaves are clustered
# by 8 at most. Buffers 500 um apart on the trunk kept the insertion delay at
# about 3.0 ns, against 5.7 ns with 150 um.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 500 -balance_levels
report_cts

# SRAM CLOCKS
# Each macro is hung on the register tree above the leaves of its own input
# and capture registers, at the deepest tree buffer whose input is at least
# 1.2 ns ahead of the earliest of those registers. A buffer beside the pin
# takes about 0.2 ns of that, which leaves the macro about 1 ns early at
# slow, as its input hold times need.
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set db [ord::get_db]
set leaf_master [$db findMaster sg13g2_buf_8]
set advance 1.2

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# Registers that drive a macro input or capture a macro output, through
# buffers only.
proc macro_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            while {$driver ne "" && [is_buffer [$driver getInst]]} {
                set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
            }
            if {$driver ne "" && [is_register [$driver getInst]]} {
                lappend registers [$driver getInst]
            }
        } else {
            set pending [list $net]
            while {[llength $pending]} {
                set pending [lassign $pending next]
                foreach load [$next getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set inst [$load getInst]
                    if {[is_register $inst]} {
                        lappend registers $inst
                    } elseif {[is_buffer $inst]} {
                        lappend pending [[$inst findITerm X] getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $registers]
}

proc arrival {pin_name} {
    return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

set index 0
foreach pin $macro_pins {
    set macro [$pin getInst]
    set registers [macro_registers $macro]
    if {[llength $registers] == 0} {
        error "[$macro getName] has no input or capture registers"
    }

    # The earliest register leaf sets the target.
    set earliest ""
    foreach register $registers {
        set time [arrival [$register getName]/CLK]
        if {$earliest eq "" || $time < $earliest} {
            set earliest $time
            set first $register
        }
    }

    # Walk up from that register's leaf to the first tree buffer early
    # enough, and take the net that feeds it.
    set net [[$first findITerm CLK] getNet]
    set tap ""
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set input [$inst findITerm A]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set input [$inst findITerm CLK]
        } else {
            break
        }
        set net [$input getNet]
        if {[arrival [$inst getName]/[[$input getMTerm] getName]] <= $earliest - $advance} {
            set tap $net
            break
        }
    }
    if {$tap eq ""} {
        set tap [[[$block findInst pad_CLK] findITerm p2c] getNet]
    }

    set leaf [odb::dbInst_create $block $leaf_master sram_clock_leaf_$index]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$macro getBBox]
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
        set y [expr {[$macro_box yMin] - 10 * $dbu}]
    } else {
        set y [expr {[$macro_box yMax] + 5 * $dbu}]
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $tap
    set leaf_net [odb::dbNet_create $block sram_clock_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    $pin connect $leaf_net
    puts [format "%s: registers from %.3f ns, tapped on %s" [$macro getName] $earliest [$tap getName]]
    incr index
}
global_connect
detailed_placement -max_displacement $max_displacement
check_placement

# SYSTEM BUS CLOCK
# The system bus is timed against SCLKO, which leaves through its own pad.
# On the stock tree its registers were clocked 1.6 ns after SCLKO at slow and
# 0.1 ns before it at fast (r18), which no fixed delay can serve at both
# corners. The 37 registers stand at their pads along the east edge (flow/
# stitch.tcl), so they and the SCLKO pad get one branch: a binary tree along
# the edge, each buffer midway between its two halves, tapped on the register
# tree early enough that the registers stay near the tree's mean.
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set bus_sinks {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_output_stage\.(sd|sgrp|sval)_q} [$inst getName]] && [is_register $inst]} {
        lappend bus_sinks [$inst findITerm CLK]
    }
}
if {[llength $bus_sinks] != 37} {
    error "found [llength $bus_sinks] system bus registers, not 37"
}

set total 0.0
set count 0
foreach pin [all_registers -clock CLK -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set register_mean [expr {$total / $count}]
# The branch's own delay at slow, root buffer to register pin.
set branch_delay 1.0

set net [[lindex $bus_sinks 0] getNet]
set bus_tap ""
while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        set input [$inst findITerm A]
    } elseif {[string match sg13g2_slgcp_* $master]} {
        set input [$inst findITerm CLK]
    } else {
        break
    }
    set net [$input getNet]
    set bus_tap $net
    if {[arrival [$inst getName]/[[$input getMTerm] getName]] <= $register_mean - $branch_delay} {
        break
    }
}
if {$bus_tap eq ""} {
    error "no tap found for the system bus clock"
}

lappend bus_sinks [[$block findInst pad_SCLKO] findITerm c2p]
foreach pin $bus_sinks {
    $pin disconnect
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_height {a b} {
    return [expr {[lindex [pin_centre $a] 1] - [lindex [pin_centre $b] 1]}]
}

# Returns the buffer that drives the given pins, and its location.
proc bus_branch {pins} {
    global block bus_master bus_buffers
    if {[llength $pins] <= 6} {
        set x 0
        set y 0
        foreach pin $pins {
            lassign [pin_centre $pin] px py
            incr x $px
            incr y $py
        }
        set loads $pins
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
    } else {
        set sorted [lsort -command by_height $pins]
        set half [expr {[llength $sorted] / 2}]
        lassign [bus_branch [lrange $sorted 0 [expr {$half - 1}]]] low low_x low_y
        lassign [bus_branch [lrange $sorted $half end]] high high_x high_y
        set loads [list [$low findITerm A] [$high findITerm A]]
        set x [expr {($low_x + $high_x) / 2}]
        set y [expr {($low_y + $high_y) / 2}]
    }
    set index [llength $bus_buffers]
    set buffer [odb::dbInst_create $block $bus_master system_bus_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block system_bus_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach load $loads {
        $load connect $net
    }
    lappend bus_buffers $buffer
    return [list $buffer $x $y]
}

set bus_master [$db findMaster sg13g2_buf_16]
set bus_buffers {}
set bus_root [lindex [bus_branch $bus_sinks] 0]
[$bus_root findITerm A] connect $bus_tap
puts [format "system bus clock: %d buffers for %d pins, tapped on %s, register mean %.3f ns" \
    [llength $bus_buffers] [llength $bus_sinks] [$bus_tap getName] $register_mean]
global_connect
detailed_placement -max_displacement $max_displacement
check_placement

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so that the clocks are
# propagated before timing is repaired.
read_constraints 1
set_propagated_clock [all_clocks]

# The scan enable is left free here, unlike in either mode, so that hold is
# repaired on the shift paths too. The shift clocks are slower, and hold does
# not depend on the period.
unset_case_analysis [get_ports SCAN_EN]

# With both corners loaded, SCLKO's latency mixes them, so that the system
# bus is timed against a strobe of the other corner: SD[0] read -1.21 ns of
# setup here and +0.51 ns with the slow corner alone. Its output paths are
# built by hand around the delay cells, so repair leaves them alone, and
# sign-off times them one corner at a time.
set_false_path -to [get_ports {SD[*] SGRP[*] SVAL}]

estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

set reports $build/cts
report_clock_skew > $reports/clock_skew.txt
report_worst_slack -max > $reports/before_repair.txt
report_worst_slack -min >> $reports/before_repair.txt
report_tns >> $reports/before_repair.txt
puts [exec cat $reports/before_repair.txt]

# TIMING REPAIR
# Setup in two rounds, as at placement, then hold at both corners with a
# margin that extraction can eat.
repair_timing -setup -sequence sizeup,swap,buffer -repair_tns 0 -skip_last_gasp -max_utilization 70
repair_timing -setup -repair_tns 0 -max_utilization 70
repair_timing -hold -hold_margin 0.1 -max_utilization 70 -max_buffer_percent 20
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/worst_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/worst_hold.txt
report_worst_slack -max > $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_tns >> $reports/summary.txt
report_design_area >> $reports/summary.txt
puts [exec cat $reports/summary.txt]

global_connect
write_db $build/cts/cts.odb
