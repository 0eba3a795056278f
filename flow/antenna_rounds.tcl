# ANTENNA ROUNDS
# Diodes only, so that no routed wire changes layer. Each round takes the
# fill out for the diodes, puts it back, and routes again the nets that
# gained a diode. Returns the rounds, the nets still over the ratio and the
# router's count.
#
# DIODES WITHIN THE FANOUT LIMIT
# A diode's input counts against its net's fanout limit of 8 (the kit's
# Liberty), and repair_antennas hangs diodes without regard to it: r45's
# antenna stage put 1,461 diodes on 871 nets, up to 25 on a net of 5 loads,
# and left 95 nets over the limit. Two steps keep the rounds within it.
#
# One new diode for each gate: repair_antennas places two to five diodes
# beside a gate where the kit's rule asks for one (from 0.16 um2 of
# diffusion the cumulative ratio allowed rises from 200 to over 3,200, and
# one sg13g2_antennanp brings 2.0 um2). On eight of r45's worst nets,
# keeping only the diode nearest each gate gave no violation in
# check_antennas (the removed diodes' wires still counted). Of the diodes
# that a round adds, the one nearest each gate stays; a gate that still
# breaks the ratio gets another in the next round.
#
# Split: a net whose loads and diodes still number more than the limit
# gives its loads farthest from the driver, in clusters of nearby loads, to
# a buffer beside them, until the driver's net has at most one pin less
# than the limit (room for a diode at a new buffer's input). A moved load
# then hangs on a short net, so the diodes beside it go. The new buffers
# are legalized with every other cell locked, the nets are routed globally
# again in an incremental session, and the driver's net loses its wires, so
# that the detailed route connects it afresh.

set antenna_diode sg13g2_antennanp
set antenna_fanout_limit 8
set antenna_split_buffer sg13g2_buf_4
# Loads farther apart than this do not share a split buffer.
set antenna_split_reach 150.0

proc antenna_is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq $::antenna_diode}]
}

# Every diode in the block, by name.
proc antenna_diode_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[antenna_is_diode $inst]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

# The centre of an instance, in microns.
proc antenna_centre {inst} {
    set box [$inst getBBox]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc antenna_distance {a b} {
    lassign $a x1 y1
    lassign $b x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# A net's signal input pins: {loads diodes}, each a list of iterms.
proc antenna_net_inputs {net} {
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        if {[antenna_is_diode [$iterm getInst]]} {
            lappend diodes $iterm
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $diodes]
}

# Keeps, of the diodes that are not in before, the one nearest each gate on
# its net, and removes the others. Returns the count removed.
proc antenna_economize {before} {
    set block [ord::get_db_block]
    set fresh [dict create]
    foreach inst [$block getInsts] {
        if {![antenna_is_diode $inst] || [dict exists $before [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict lappend fresh [[$iterm getNet] getName] $inst
    }
    set removed 0
    dict for {name diodes} $fresh {
        set net [$block findNet $name]
        lassign [antenna_net_inputs $net] loads
        if {[llength $loads] == 0} {
            continue
        }
        set centres {}
        foreach iterm $loads {
            lappend centres [antenna_centre [$iterm getInst]]
        }
        # Each new diode belongs to the gate nearest it; each gate keeps its nearest.
        set nearest [dict create]
        foreach diode $diodes {
            set here [antenna_centre $diode]
            set best -1
            set best_distance 1e30
            for {set i 0} {$i < [llength $centres]} {incr i} {
                set d [antenna_distance $here [lindex $centres $i]]
                if {$d < $best_distance} {
                    set best $i
                    set best_distance $d
                }
            }
            dict lappend nearest $best [list $best_distance $diode]
        }
        dict for {gate entries} $nearest {
            foreach entry [lrange [lsort -real -index 0 $entries] 1 end] {
                odb::dbInst_destroy [lindex $entry 1]
                incr removed
            }
        }
    }
    return $removed
}

# Signal nets whose loads and diodes number more than the limit.
proc antenna_fanout_nets {limit} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [antenna_net_inputs $net] loads diodes
        if {[llength $loads] + [llength $diodes] + [llength [$net getBTerms]] > $limit} {
            lappend over $net
        }
    }
    return $over
}

# Pins of groups {distance centre load diodes}: each load and its diodes.
proc antenna_pins_of {groups} {
    set n 0
    foreach group $groups {
        incr n [expr {1 + [llength [lindex $group 3]]}]
    }
    return $n
}

proc antenna_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Splits the nets given (see above). Returns {split unsplit dirty}: the
# nets split, those left over the limit, and the nets whose wires must go.
proc antenna_split {nets limit} {
    global antenna_split_buffer antenna_split_reach
    set block [ord::get_db_block]
    set target [expr {$limit - 1}]
    set split 0
    set unsplit {}
    set dirty {}
    set serial 0
    foreach net $nets {
        lassign [antenna_net_inputs $net] loads diodes
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 || [llength $diodes] == 0} {
            lappend unsplit [$net getName]
            continue
        }
        set source [antenna_centre [[lindex $drivers 0] getInst]]
        # Groups: a load and the diodes nearest it.
        set groups {}
        set centres {}
        foreach iterm $loads {
            lappend centres [antenna_centre [$iterm getInst]]
        }
        set owned [dict create]
        foreach diode $diodes {
            set here [antenna_centre [$diode getInst]]
            set best 0
            set best_distance 1e30
            for {set i 0} {$i < [llength $centres]} {incr i} {
                set d [antenna_distance $here [lindex $centres $i]]
                if {$d < $best_distance} {
                    set best $i
                    set best_distance $d
                }
            }
            dict lappend owned $best [$diode getInst]
        }
        for {set i 0} {$i < [llength $loads]} {incr i} {
            set own {}
            if {[dict exists $owned $i]} {
                set own [dict get $owned $i]
            }
            set centre [lindex $centres $i]
            lappend groups [list [antenna_distance $source $centre] $centre [lindex $loads $i] $own]
        }
        # Farthest from the driver first.
        set remaining [lsort -real -decreasing -index 0 $groups]
        set clusters {}
        while {[antenna_pins_of $remaining] + [llength $clusters] > $target && [llength $remaining] > 1} {
            set seed [lindex $remaining 0]
            set remaining [lrange $remaining 1 end]
            set cluster [list $seed]
            set near {}
            foreach group $remaining {
                lappend near [list [antenna_distance [lindex $seed 1] [lindex $group 1]] $group]
            }
            set left {}
            foreach entry [lsort -real -index 0 $near] {
                lassign $entry d group
                if {[llength $cluster] < $target && $d <= $antenna_split_reach &&
                    [antenna_pins_of $remaining] + [llength $clusters] + 1 > $target} {
                    lappend cluster $group
                    set i [lsearch -exact $remaining $group]
                    set remaining [lreplace $remaining $i $i]
                }
            }
            lappend clusters $cluster
        }
        if {[antenna_pins_of $remaining] + [llength $clusters] > $limit} {
            lappend unsplit [$net getName]
            continue
        }
        set name [$net getName]
        foreach cluster $clusters {
            set pins {}
            set x 0.0
            set y 0.0
            foreach group $cluster {
                # Exact names: get_pins reads a bracket in a name as a pattern.
                set pin [sta::find_pin [antenna_pin_name [lindex $group 2]]]
                if {$pin eq ""} {
                    error "antenna_split: no timing pin for [antenna_pin_name [lindex $group 2]]"
                }
                lappend pins $pin
                set x [expr {$x + [lindex $group 1 0]}]
                set y [expr {$y + [lindex $group 1 1]}]
                foreach diode [lindex $group 3] {
                    odb::dbInst_destroy $diode
                }
            }
            set n [llength $cluster]
            set buffer [insert_buffer -buffer_cell $antenna_split_buffer -net $name \
                -load_pins $pins -location [list [expr {$x / $n}] [expr {$y / $n}]] \
                -buffer_name antenna_split_$serial -net_name antenna_split_net_$serial]
            incr serial
            if {$buffer eq ""} {
                error "antenna_split: no buffer inserted on $name"
            }
            set inst [sta::sta_to_db_inst $buffer]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend dirty [$iterm getNet]
                }
            }
        }
        lappend dirty $net
        incr split
    }
    return [list $split $unsplit $dirty]
}

# Legalizes the cells that are not yet in the database's placement before
# (a dict of names), with every other cell locked.
proc antenna_legalize_new {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Writes the nets over the fanout limit to file; returns their count.
proc antenna_fanout_report {file} {
    set over [antenna_fanout_nets $::antenna_fanout_limit]
    set channel [open $file w]
    puts $channel "nets whose loads and diodes number more than $::antenna_fanout_limit: [llength $over]"
    foreach net $over {
        lassign [antenna_net_inputs $net] loads diodes
        puts $channel "[$net getName] loads [llength $loads] diodes [llength $diodes] ports [llength [$net getBTerms]]"
    }
    close $channel
    return [llength $over]
}

proc repair_antenna_rounds {reports violations} {
    global antenna_fanout_limit
    set rounds 0
    set antenna_nets [check_antennas -report_file $reports/antenna_route_0.txt]
    while {$antenna_nets > 0 && $rounds < 3} {
        remove_fillers
        incr rounds
        set before [antenna_diode_names]
        repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
        set added [expr {[dict size [antenna_diode_names]] - [dict size $before]}]
        set removed [antenna_economize $before]
        puts "antenna round $rounds: $added diodes added, $removed of them removed (one for each gate)"
        set over [antenna_fanout_nets $antenna_fanout_limit]
        if {[llength $over] > 0} {
            set cells [dict create]
            foreach inst [[ord::get_db_block] getInsts] {
                dict set cells [$inst getName] 1
            }
            global_route -start_incremental
            lassign [antenna_split $over $antenna_fanout_limit] split unsplit dirty
            antenna_legalize_new $cells
            global_route -end_incremental
            # The wires go after the incremental end, as in the ECO.
            set destroyed 0
            foreach net $dirty {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr destroyed
                }
            }
            puts "antenna round $rounds: [llength $over] nets over the fanout limit, $split split, [llength $unsplit] left ([join [lrange $unsplit 0 9] {, }]), $destroyed wires removed"
        }
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement
        set port_nets [hold_port_nets]
        detailed_route -output_drc $reports/drc_antenna_$rounds.rpt -droute_end_iter 64 -verbose 1
        set violations [detailed_route_num_drvs]
        release_port_nets $port_nets
        puts "antenna round $rounds: $violations routing violations"
        set antenna_nets [check_antennas -report_file $reports/antenna_route_$rounds.txt]
    }
    set fanout [antenna_fanout_report $reports/antenna_fanout.txt]
    puts "antennas: $antenna_nets nets over the ratio after $rounds rounds, $violations routing violations, $fanout nets over the fanout limit"
    return [list $rounds $antenna_nets $violations $fanout]
}
