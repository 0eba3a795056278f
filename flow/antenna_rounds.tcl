# ANTENNA ROUNDS
# Diodes only, so that no routed wire changes layer. Each round takes the
# fill out for the diodes, puts it back, and routes again the nets that
# gained a diode. Returns the rounds, the nets still over the ratio and the
# router's count.
#
# ONE DIODE FOR EACH GATE
# repair_antennas places two to five diodes beside a gate where the kit's
# rule asks for one: from 0.16 um2 of diffusion the cumulative ratio allowed
# rises from 200 to over 3,200, and one sg13g2_antennanp brings 2.0 um2.
# r45's antenna stage put 1,461 diodes on 871 nets, up to 25 on a net of 5
# loads; on eight of its worst nets, keeping only the diode nearest each
# gate gave no violation in check_antennas (the removed diodes' wires still
# counted). So, of the diodes that a round adds, the one nearest each gate
# stays; a gate that still breaks the ratio gets another in the next round.
#
# DIODES ASIDE
# Sign-off judges fanout with antenna diodes aside, but the flow's timing
# counts a diode's input as a load. In r45 the ECO's repair_design took the
# nets that diodes had put over the fanout limit of 8 for misses, and gave
# them buf_1 buffers, timed without wires (EST-0027), that drove 0.23 to
# 0.47 pF once routed: the member tracker's packet_q paths went from -0.51
# to -2.64 ns. A repair after the diodes therefore runs with them
# disconnected (diodes_aside), and connects them again before the placement
# is legalized (diodes_back).

set antenna_diode sg13g2_antennanp
set antenna_fanout_limit 8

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

# DIODE NAMES
# repair_antennas names its diodes ANTENNA_<n> from a counter that starts at
# the lowest free n and then counts on without looking again: where a name
# further on is taken, dbInst::create returns nothing and the repair stops
# with signal 11 in RepairAntennas::setDiodeLoc. Diodes that a round removes
# (antenna_economize) leave such gaps: on the ECO's route of r56 the first
# free name was ANTENNA_1714 with ANTENNA_1715 taken, and the ECO crashed
# there (r53b, r53c, r56). The diodes are therefore numbered 1 to N, in
# their order, before a session's first repair. Returns N.
proc antenna_renumber {} {
    set block [ord::get_db_block]
    set numbered {}
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
            lappend numbered [list $number $inst]
        }
    }
    set numbered [lsort -integer -index 0 $numbered]
    set count 0
    foreach entry $numbered {
        incr count
        set name antenna_renumbered_$count
        if {[$block findInst $name] ne "NULL" || ![[lindex $entry 1] rename $name]} {
            error "antenna_renumber: cannot rename [[lindex $entry 1] getName] to $name"
        }
    }
    set count 0
    foreach entry $numbered {
        incr count
        set name ANTENNA_$count
        if {[$block findInst $name] ne "NULL" || ![[lindex $entry 1] rename $name]} {
            error "antenna_renumber: cannot rename [[lindex $entry 1] getName] to $name"
        }
    }
    return $count
}

# Disconnects every diode from its net; returns {diode net} pairs for
# diodes_back.
proc diodes_aside {} {
    set aside {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![antenna_is_diode $inst]} {
            continue
        }
        set iterm [$inst findITerm A]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        $iterm disconnect
        lappend aside [list $iterm $net]
    }
    puts "diodes aside: [llength $aside]"
    return $aside
}

proc diodes_back {aside} {
    foreach entry $aside {
        lassign $entry iterm net
        $iterm connect $net
    }
    puts "diodes back: [llength $aside]"
}

# Writes the nets whose loads number more than the fanout limit, diodes
# aside as in sign-off, to file, with the nets where the diodes alone put
# the count over; returns the count of the first kind.
proc antenna_fanout_report {file} {
    set over {}
    set with_diodes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [antenna_net_inputs $net] loads diodes
        set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
        if {$count > $::antenna_fanout_limit} {
            lappend over "[$net getName] loads $count diodes [llength $diodes]"
        } elseif {$count + [llength $diodes] > $::antenna_fanout_limit} {
            lappend with_diodes "[$net getName] loads $count diodes [llength $diodes]"
        }
    }
    set channel [open $file w]
    puts $channel "nets with more than $::antenna_fanout_limit loads, diodes aside: [llength $over]"
    puts $channel [join $over \n]
    puts $channel "nets over the limit only with their diodes counted: [llength $with_diodes]"
    puts $channel [join $with_diodes \n]
    close $channel
    return [llength $over]
}

proc repair_antenna_rounds {reports violations} {
    global antenna_fanout_limit
    set rounds 0
    set antenna_nets [check_antennas -report_file $reports/antenna_route_0.txt]
    # Once, before the session's first repair and route: renamed between two
    # routes of one session, the diodes were lost to the router, which stopped
    # with DRT-0297 (inst ANTENNA_3023 not found, r56c). Within the session the
    # repair's counter goes on from the last name that it gave.
    puts "antennas: [antenna_renumber] diodes numbered from ANTENNA_1"
    while {$antenna_nets > 0 && $rounds < 3} {
        remove_fillers
        incr rounds
        set before [antenna_diode_names]
        repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
        set added [expr {[dict size [antenna_diode_names]] - [dict size $before]}]
        set removed [antenna_economize $before]
        puts "antenna round $rounds: $added diodes added, $removed of them removed (one for each gate)"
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
    puts "antennas: $antenna_nets nets over the ratio after $rounds rounds, $violations routing violations, $fanout nets over the fanout limit (diodes aside)"
    return [list $rounds $antenna_nets $violations $fanout]
}
