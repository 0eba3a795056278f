# CLOCK TRIM ON EXTRACTED WIRES
# Not in the flow: with this step the ECO crashed in its antenna repair
# (runs r53b and r53c, runs/r53_eco_trims.rst); see flow/eco.tcl.
# The tree stage balances its branches on the placement estimate, with
# delay buffers (clock_delay_N) in front of the taps of the early ones.
# Extraction of the routed tree does not agree with that estimate: on r52
# the west strip's free branch was the latest of all (mean 3.412 ns at slow,
# latest register 3.728 ns, against 3.014 to 3.296 ns for the others) though
# four delay buffers stood in front of its tap. This step reads the register
# arrivals on extracted wires and takes delay buffers out of the latest
# branches, one at a time and the one nearest the tap first, while
#   - no branch below the buffer comes earlier than the earliest branch's
#     mean (the trim stops once the latest mean is within the tolerance of
#     it),
#   - no register below the buffer comes, as a capture, under the design's
#     worst setup slack (or under the margin, where that is positive).
# An SRAM whose feed hangs above a removed buffer and whose registers
# hang below it leads them by that much less: the ECO hangs such SRAMs
# higher again afterwards (lead_sram_feeds in flow/clock_walk.tcl).
# It needs the flow's clock walks and a timed session with extracted
# parasitics, and returns the nets whose pins changed, to be routed again.

proc trim_pin_arrival {iterm} {
    # Database names keep their escapes, which get_pins reads as they stand.
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
        error "clock trim: no timing pin $name"
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6} {
        return ""
    }
    return [expr {min($rise, $fall)}]
}

# The clock cells above a net, nearest first, up to the pad.
proc trim_ancestors {net} {
    global trim_up
    set name [$net getName]
    if {[info exists trim_up($name)]} {
        return $trim_up($name)
    }
    set result {}
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set input [clock_input $inst]
        if {[clock_output $inst] ne "" && $input ne "" && [$input getNet] ne "NULL"} {
            set result [concat [list [$inst getName]] [trim_ancestors [$input getNet]]]
        }
    }
    set trim_up($name) $result
    return $result
}

proc trim_clock_delays {report {tolerance 0.10} {setup_margin 0.05}} {
    global trim_up
    array unset trim_up
    set block [ord::get_db_block]
    set channel [open $report w]

    # REGISTERS: branch (nearest clock_tap_ above), arrival, capture slack,
    # and the delay buffers above.
    array set branch_sum {}
    array set branch_count {}
    array set below {}
    array set shift {}
    set registers {}
    foreach pin [all_registers -clock CLK -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set arrival [trim_pin_arrival $iterm]
        if {$arrival eq ""} {
            close $channel
            error "clock trim: no arrival at [get_full_name $pin]"
        }
        set up [trim_ancestors [$iterm getNet]]
        set branch ""
        foreach name $up {
            if {[string match clock_tap_* $name]} {
                set branch $name
                break
            }
        }
        if {$branch eq ""} {
            continue
        }
        set slack ""
        foreach data [get_pins -of_objects $cell -filter "direction == input && name != CLK"] {
            set value [get_property $data slack_max]
            if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "" || $value < $slack)} {
                set slack $value
            }
        }
        set register [get_full_name $pin]
        set reg_arrival($register) $arrival
        set reg_slack($register) $slack
        set reg_branch($register) $branch
        lappend registers $register
        if {![info exists branch_sum($branch)]} {
            set branch_sum($branch) 0.0
        }
        set branch_sum($branch) [expr {$branch_sum($branch) + $arrival}]
        set shift($register) 0.0
        incr branch_count($branch)
        foreach name $up {
            if {[string match clock_delay_* $name]} {
                lappend below($name) $register
            }
        }
        if {![info exists branch_path($branch)]} {
            set branch_path($branch) [lsearch -all -inline -glob $up clock_delay_*]
        }
    }
    if {![array size branch_count]} {
        close $channel
        error "clock trim: no CLK register below a clock_tap buffer"
    }

    # DELAY STEPS: a buffer's own delay, input to output, at slow.
    array set step {}
    foreach name [array names below] {
        set inst [$block findInst $name]
        set in [trim_pin_arrival [$inst findITerm A]]
        set out [trim_pin_arrival [$inst findITerm X]]
        if {$in eq "" || $out eq ""} {
            close $channel
            error "clock trim: no arrival at $name"
        }
        set step($name) [expr {$out - $in}]
    }

    # The registers below a removed buffer lose its delay as captures and
    # gain it as launches. A removal may take a capture's slack down to the
    # design's worst slack, or to the margin where that is positive, and no
    # further: the worst slack is not made worse, and the repair that
    # follows works on the paths that come nearer to it.
    set design_worst [sta::worst_slack -max]
    set setup_floor [expr {min($setup_margin, $design_worst)}]
    proc_trim_means branch_sum branch_count mean
    set floor [tcl::mathfunc::min {*}[lmap branch [array names mean] {set mean($branch)}]]
    puts $channel [format "earliest branch mean %.3f ns; tolerance %.3f ns; setup floor %.3f ns (design worst %.3f ns)" \
        $floor $tolerance $setup_floor $design_worst]
    puts $channel [format "%-34s %6s %8s %s" branch regs "mean ns" "delay buffers above"]
    foreach branch [lsort [array names mean]] {
        puts $channel [format "%-34s %6d %8.3f %s" $branch $branch_count($branch) $mean($branch) \
            [llength $branch_path($branch)]]
    }

    # GREEDY TRIM
    set removed {}
    set done {}
    while 1 {
        set latest ""
        foreach branch [array names mean] {
            if {[lsearch -exact $done $branch] < 0 && ($latest eq "" || $mean($branch) > $mean($latest))} {
                set latest $branch
            }
        }
        if {$latest eq "" || $mean($latest) <= $floor + $tolerance} {
            break
        }
        set chosen ""
        foreach name $branch_path($latest) {
            if {[lsearch -exact $removed $name] >= 0} {
                continue
            }
            set delta $step($name)
            set why ""
            # Branches below.
            set hit {}
            foreach register $below($name) {
                dict set hit $reg_branch($register) 1
            }
            foreach branch [dict keys $hit] {
                if {$mean($branch) - $delta < $floor} {
                    set why [format "%s would come %.3f ns early" $branch [expr {$floor - $mean($branch) + $delta}]]
                }
            }
            # Setup of the registers below as captures.
            if {$why eq ""} {
                set short 0
                set worst ""
                foreach register $below($name) {
                    set slack $reg_slack($register)
                    if {$slack ne "" && $slack - $shift($register) - $delta < $setup_floor} {
                        incr short
                        if {$worst eq "" || $slack - $shift($register) < [lindex $worst 0]} {
                            set worst [list [expr {$slack - $shift($register)}] $register]
                        }
                    }
                }
                if {$short} {
                    set why [format "%d registers below would have setup slack under %.3f ns, worst %s at %.3f ns" \
                        $short $setup_floor [lindex $worst 1] [lindex $worst 0]]
                }
            }
            if {$why eq ""} {
                set chosen $name
                break
            }
            puts $channel [format "  keep %s (%.3f ns): %s" $name $delta $why]
        }
        if {$chosen eq ""} {
            lappend done $latest
            puts $channel [format "%s stays at %.3f ns" $latest $mean($latest)]
            continue
        }
        set delta $step($chosen)
        lappend removed $chosen
        foreach register $below($chosen) {
            set shift($register) [expr {$shift($register) + $delta}]
            set reg_arrival($register) [expr {$reg_arrival($register) - $delta}]
            set branch_sum($reg_branch($register)) [expr {$branch_sum($reg_branch($register)) - $delta}]
        }
        proc_trim_means branch_sum branch_count mean
        puts $channel [format "remove %s (%.3f ns) for %s, now %.3f ns" $chosen $delta $latest $mean($latest)]
    }

    puts $channel [format "%-34s %8s" branch "mean ns (estimated after the trim)"]
    foreach branch [lsort [array names mean]] {
        puts $channel [format "%-34s %8.3f" $branch $mean($branch)]
    }

    # NETLIST: each removed buffer's loads move to its input net.
    set moved_pins {}
    foreach name $removed {
        set moved_pins [concat $moved_pins [take_out_buffer [$block findInst $name]]]
    }
    puts $channel "removed [llength $removed] delay buffers: $removed"
    close $channel
    puts [exec cat $report]
    return [moved_pin_nets $moved_pins]
}

proc proc_trim_means {sum_name count_name mean_name} {
    upvar $sum_name sum $count_name count $mean_name mean
    foreach branch [array names count] {
        set mean($branch) [expr {$sum($branch) / $count($branch)}]
    }
}
