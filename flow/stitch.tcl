source $::env(FLOW_DIR)/settings.tcl

read_libraries
read_db $build/place/global.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set max_chains 32

# CLOCK DOMAINS
# Each scan flop's clock is traced back through buffers, inverters and clock
# gates to its clock pad. Inversions are counted, so that a flop on the
# falling edge would get a chain of its own.
set clock_pads {pad_CLK CLK pad_LCLK LCLK pad_SCK SCK}
proc clock_source {iterm} {
    global clock_pads net_source
    set inverted 0
    set first_net [$iterm getNet]
    if {$first_net ne "NULL" && [info exists net_source([$first_net getId])]} {
        return $net_source([$first_net getId])
    }
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_pads [$inst getName]]} {
            set net_source([$first_net getId]) [list [dict get $clock_pads [$inst getName]] $inverted]
            return $net_source([$first_net getId])
        }
        switch -glob $master {
            sg13g2_buf_* - sg13g2_dlygate* {set iterm [$inst findITerm A]}
            sg13g2_inv_* {
                set iterm [$inst findITerm A]
                set inverted [expr {!$inverted}]
            }
            sg13g2_slgcp_* - sg13g2_lgcp_* {set iterm [$inst findITerm CLK]}
            default {error "clock of [$inst getName] comes from $master, which the trace does not know"}
        }
    }
    error "clock trace from [[$iterm getInst] getName] is deeper than 64 cells"
}

set domain_flops [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    set domain $clock
    if {$inverted} {
        set domain ${clock}_falling
    }
    dict lappend domain_flops $domain $inst
    incr flop_count
}
if {$flop_count == 0} {
    error "no scan flops found"
}
foreach domain [dict keys $domain_flops] {
    puts "domain $domain: [llength [dict get $domain_flops $domain]] flops"
}

# CHAIN COUNT
# Each domain starts with one chain, and each further chain of the 32 goes
# to the domain whose chains are longest, so that the longest chain, which
# sets the shift time, is as short as the split allows.
set domains [lsort [dict keys $domain_flops]]
if {[llength $domains] > $max_chains} {
    error "[llength $domains] clock domains need more than $max_chains chains"
}
foreach domain $domains {
    dict set chain_count $domain 1
}
for {set used [llength $domains]} {$used < $max_chains} {incr used} {
    set longest ""
    set longest_length 0
    foreach domain $domains {
        set length [expr {double([llength [dict get $domain_flops $domain]]) / [dict get $chain_count $domain]}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chain_count $longest
}

# ORDER BY LOCATION
# Flops are sorted along a serpentine of 40 um bands across the core and the
# order is cut into equal parts, so that each chain covers a compact band.
set band [expr {40 * $dbu}]
proc serpentine_key {inst} {
    global band
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
        set x [expr {100000000 - $x}]
    }
    return [list $row $x]
}
proc by_serpentine {a b} {
    lassign [lindex $a 1] row_a x_a
    lassign [lindex $b 1] row_b x_b
    if {$row_a != $row_b} {
        return [expr {$row_a - $row_b}]
    }
    return [expr {$x_a - $x_b}]
}

# A synchronizer's first stage must not end a chain: its scan output would be
# the only path from a possibly metastable node to a port.
proc is_first_stage {inst} {
    return [regexp {_sync\.stage1\$} [$inst getName]]
}

# SYSTEM BUS PATHS
# Each system bus output leaves its register through the delay cells, the
# test select and, on SD, the test mux. Placed apart, a weak gate drove the
# wire between them and took 1.8 ns at slow (r18), which the hold window at
# fast cannot give back. The register and every cell that serves only this
# output are moved beside the pad's core pin, where the test mux will go,
# before the chains are ordered by location.
# The register's output also feeds the scan chain, so a register is taken
# whatever else its net drives.
proc sole_driver {net} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
        return ""
    }
    set inst [$driver getInst]
    if {$loads != 1 && ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

set core [$block getCoreArea]
set moved 0
set bus_registers 0
foreach pad [$block getInsts] {
    if {![regexp {^pad_(SD_\d+|SGRP_\d+|SVAL)$} [$pad getName]]} {
        continue
    }
    set pin_box [[$pad findITerm c2p] getBBox]
    set x [expr {[$core xMax] - 20 * $dbu}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 20 * $dbu)}]
    set pending [list [[$pad findITerm c2p] getNet]]
    set register ""
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set inst [sole_driver $net]
        if {$inst eq "" || [[$inst getMaster] isPad]} {
            continue
        }
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![string match u_core.u_output_stage.* $name] && ![string match scan_out_mux_* $name]
            && ![string match sg13g2_buf_* $master]} {
            continue
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
        if {[string match sg13g2_sdfrbp* $master]} {
            set register $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    if {$register eq ""} {
        error "no output register found behind [$pad getName]"
    }
    incr bus_registers
}
if {$bus_registers != 37} {
    error "found $bus_registers system bus registers, not 37"
}
puts "system bus: $moved cells moved to their pads"

# TEST MUX
# In test mode SD[n] shows the end of chain n. Synthesis folded the RTL's
# mux on a constant scan_out into the functional path, so a mux cell goes
# back in front of each used SD pad, placed at the pad's core pin.
set test_net [[[$block findInst pad_TEST] findITerm p2c] getNet]
if {$test_net eq "NULL"} {
    error "pad_TEST drives no net"
}
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set chain 0
set report {}
foreach domain $domains {
    set entries {}
    foreach inst [dict get $domain_flops $domain] {
        lappend entries [list $inst [serpentine_key $inst]]
    }
    set ordered {}
    foreach entry [lsort -command by_serpentine $entries] {
        lappend ordered [lindex $entry 0]
    }
    set parts [dict get $chain_count $domain]
    set total [llength $ordered]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $total / $parts}]
        set last [expr {($part + 1) * $total / $parts - 1}]
        set flops [lrange $ordered $first $last]
        if {[is_first_stage [lindex $flops end]]} {
            set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
        }
        if {[is_first_stage [lindex $flops end]]} {
            error "chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
        }

        # Scan input from LD[n].
        set scan_in [[[$block findInst pad_LD_$chain] findITerm p2c] getNet]
        if {$scan_in eq "NULL"} {
            error "pad_LD_$chain drives no net"
        }
        set previous $scan_in
        foreach inst $flops {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [net_of [$inst findITerm Q] "scan_chain${chain}_[llength $report]"]
            lappend report [list $chain $domain [$inst getName]]
        }

        # Scan output on SD[n] through the test mux.
        set pad [$block findInst pad_SD_$chain]
        set pad_pin [$pad findITerm c2p]
        set functional [$pad_pin getNet]
        if {$functional eq "NULL"} {
            error "pad_SD_$chain has no functional driver"
        }
        set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
        set out_net [odb::dbNet_create $block scan_out_$chain]
        $pad_pin disconnect
        $pad_pin connect $out_net
        [$mux findITerm A0] connect $functional
        [$mux findITerm A1] connect $previous
        [$mux findITerm S] connect $test_net
        [$mux findITerm X] connect $out_net
        set core [$block getCoreArea]
        set pin_box [$pad_pin getBBox]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 20 * $dbu)}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 20 * $dbu)}]
        $mux setLocation $x $y
        $mux setPlacementStatus PLACED

        puts "chain $chain: $domain, [llength $flops] flops, LD\[$chain\] to SD\[$chain\]"
        incr chain
    }
}

# LEGALIZATION
global_connect
detailed_placement -max_displacement $max_displacement
check_placement

# CHAIN LIST
file mkdir $build/stitch
set out [open $build/stitch/chains.txt w]
foreach row $report {
    puts $out [join $row " "]
}
close $out

write_db $build/stitch/stitched.odb
