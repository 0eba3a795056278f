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
