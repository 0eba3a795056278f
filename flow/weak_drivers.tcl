# WEAK DRIVERS
# repair_design judges its own fixes on estimated wires, so a driver that it
# has worked on can still be over its limit on the extracted ones: in r62 the
# ECO took the reassembly buffer's a221oi_1 c11615 from 2.95 to 2.65 ns of
# slew (limit 2.507 ns), and an a22oi_1 of the deskew writer drove 0.16 pF at
# 2.1 ns on the worst setup path. Each driver that is still over 80% of the
# slew limit, or over its capacitance limit, gets a buffer beside it that
# takes its whole net, so that it drives only a few microns of wire. On r62's
# final database and sign-off's extraction that is 51 drivers; at 90%, 13.

# Driver pins over the limits, read from the violator report. Load pins in the
# report stand for their net's driver. Pads, clock nets and nets without a
# driver are left alone.
proc weak_driver_pins {file} {
    set block [ord::get_db_block]
    set drivers [dict create]
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> name]} {
            continue
        }
        # Top ports are the pads' business.
        if {[string first / $name] < 0} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "weak drivers: no pin $name in the report line '$line'"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [string match PAD* [[[$driver getInst] getMaster] getType]]} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        dict set drivers [$net getName] $driver
    }
    close $channel
    return [dict values $drivers]
}

# The buffer takes the driver's net with all its loads, so that the loads'
# wires keep their net; the driver gets a new net to the buffer's input.
proc buffer_driver {driver master name} {
    set block [ord::get_db_block]
    set net [$driver getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {[[[$driver getInst] getMaster] isBlock]} {
        lassign [pin_centre $driver] x y
    } else {
        lassign [[$driver getInst] getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $block ${name}_in]
    $driver disconnect
    $driver connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    return $buffer
}

proc buffer_weak_drivers {file slew_limit} {
    set report [file rootname $file]_report.txt
    # A design limit below Liberty's lets the report list the drivers near it.
    set_max_transition $slew_limit [current_design]
    report_check_types -max_slew -max_capacitance -violators > $report
    set_max_transition 100 [current_design]
    set count 0
    set channel [open $file w]
    foreach driver [weak_driver_pins $report] {
        set net [$driver getNet]
        lassign [extent [$net getITerms]] width height
        set span [expr {($width + $height) / 1000.0}]
        set master [expr {$span > 300 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        set name eco_drive_$count
        buffer_driver $driver $master $name
        puts $channel [format "%-60s %-8s %7.1f um  %s %s" [$net getName] [[$driver getMTerm] getName] \
            $span $master $name]
        incr count
    }
    close $channel
    puts "eco: $count weak drivers buffered (weak_drivers.txt)"
    return $count
}
