# HOLD BUFFERS ON SETUP PATHS
# Not in the flow: with this step the ECO crashed in its antenna repair
# (runs r53b and r53c, runs/r53_eco_trims.rst); see flow/eco.tcl.
# Hold repair puts its delay cells (hold*, sg13g2_dlygate*) next to the
# endpoint, where the short path that needs them and the long path share
# the wire. On r50's extraction the deskew writer's ev_mfi[0] failed setup
# by 0.67 ns with four such cells (2.86 ns at slow) on its worst path. This
# step reads the failing setup paths on extracted wires and takes out each
# hold cell on them whose hold slack, less its own delay at the fast corner,
# stays at or above the margin; the hold repair that follows in the ECO puts
# back what the short paths need, where they need it. It needs the flow's
# clock walks (take_out_buffer) and a session timed at both corners, and
# returns the nets whose pins changed, to be routed again.

proc hold_trim_pin {inst port} {
    set name "[$inst getName]/$port"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
        error "hold trim: no timing pin $name"
    }
    return $pin
}

proc trim_hold_buffers {report {margin 0.05} {paths 2000}} {
    set block [ord::get_db_block]
    set channel [open $report w]
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
            -slack_max 0.0] {
        foreach ref [get_property $path points] {
            set pin [get_property $ref pin]
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name $cell]
            if {[string match hold* $name] && [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
                dict set candidates $name [get_property $path slack]
            }
        }
    }
    puts $channel "hold cells on failing setup paths: [dict size $candidates]"
    set removed {}
    set kept 0
    set moved_pins {}
    foreach name [dict keys $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set in [hold_trim_pin $inst A]
        set out [hold_trim_pin $inst X]
        set hold [get_property $out slack_min]
        set early_in [expr {min([get_property $in arrival_min_rise], [get_property $in arrival_min_fall])}]
        set early_out [expr {min([get_property $out arrival_min_rise], [get_property $out arrival_min_fall])}]
        if {![string is double -strict $hold] || abs($hold) > 1e6 || abs($early_in) > 1e6 || abs($early_out) > 1e6} {
            incr kept
            puts $channel [format "keep %s: no hold slack or arrival" $name]
            continue
        }
        set delay [expr {$early_out - $early_in}]
        if {$hold - $delay < $margin} {
            incr kept
            puts $channel [format "keep %s: hold slack %.3f ns, delay %.3f ns at fast" $name $hold $delay]
            continue
        }
        puts $channel [format "remove %s: hold slack %.3f ns, delay %.3f ns at fast, setup path %.3f ns" \
            $name $hold $delay [dict get $candidates $name]]
        set moved_pins [concat $moved_pins [take_out_buffer $inst]]
        lappend removed $name
    }
    puts $channel "removed [llength $removed] hold cells, kept $kept"
    close $channel
    puts [exec tail -1 $report]
    return [moved_pin_nets $moved_pins]
}
