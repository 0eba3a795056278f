source $::env(FLOW_DIR)/settings.tcl

set insertion_limit $::env(FLOW_INSERTION_LIMIT)
set advance_limit $::env(FLOW_BANK_ADVANCE)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# LIBRARIES
switch $::env(FLOW_CORNER) {
    slow {
        set views [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
        set macro_corner slow_1p08V_125C
    }
    fast {
        set views [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
        set macro_corner fast_1p32V_m55C
    }
    default {
        error "FLOW_CORNER is slow or fast"
    }
}
foreach macro $macros {
    lappend views $kit/sg13g2_sram/lib/${macro}_${macro_corner}.lib
}
foreach view $views {
    if {![file exists $view]} {
        fail "missing Liberty $view"
        exit 1
    }
    read_liberty $view
}

read_db $::env(FLOW_CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# PARASITICS
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
    puts "parasitics from $::env(FLOW_SPEF)"
} else {
    set ::flow_rc_corner $::env(FLOW_CORNER)
    set_parasitics
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# Clock arrival at a pin, from the clock's rising edge at its port to the
# first edge at the pin, late and with the SDC's derates. The earlier of the
# two edges is taken, so that a pin behind an odd number of inverters is
# timed from the same source edge.
proc arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
        return ""
    }
    return [expr {min($rise, $fall)}]
}

proc statistics {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# CLOCK SINKS
array set register_clock {}
foreach clock {CLK LCLK SCK} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set register_clock([get_full_name $pin]) $clock
    }
}
set macro_cells [get_cells -hier -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macro_cells] != 10} {
    fail "found [llength $macro_cells] SRAM macros, not 10"
}

# INSERTION DELAY
set sinks [all_registers -clock CLK -clock_pins]
foreach cell $macro_cells {
    lappend sinks [get_pins -of_objects $cell -filter "name == A_CLK"]
}
set arrivals {}
set latest ""
foreach pin $sinks {
    set value [arrival $pin]
    if {$value eq ""} {
        continue
    }
    lappend arrivals $value
    if {$latest eq "" || $value > [lindex $latest 0]} {
        set latest [list $value [get_full_name $pin]]
    }
}
if {[llength $arrivals] < 1000} {
    fail "only [llength $arrivals] CLK sinks have an arrival"
    exit 1
}
lassign [statistics $arrivals] least most mean
puts [format "corner %s, %d CLK sinks" $::env(FLOW_CORNER) [llength $arrivals]]
puts [format "CLK insertion delay: max %.3f ns, min %.3f ns, mean %.3f ns (limit %s ns)" $most $least $mean \
    $insertion_limit]
puts [format "latest sink %s" [lindex $latest 1]]
if {$most > $insertion_limit} {
    fail [format "insertion delay %.3f ns at %s is above %s ns" $most [lindex $latest 1] $insertion_limit]
}

# BRANCHES
# The clock tree stage names the tap buffer of each CLK branch clock_tap_NAME.
# Every register must hang below one of them. The SRAMs are hung above the
# taps on purpose and are judged by their advance below.
set block [ord::get_db_block]
array set net_branch {}
proc branch_of_net {net} {
    global net_branch
    set name [$net getName]
    if {[info exists net_branch($name)]} {
        return $net_branch($name)
    }
    set branch ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^clock_tap_(.*)$} [$inst getName] -> branch]} {
            break
        }
        foreach input {A CLK} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set branch [branch_of_net [$pin getNet]]
                break
            }
        }
    }
    set net_branch($name) $branch
    return $branch
}
array set branch_arrivals {}
set orphans 0
foreach pin [all_registers -clock CLK -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
        continue
    }
    set branch [branch_of_net [[sta::sta_to_db_pin $pin] getNet]]
    if {$branch eq ""} {
        incr orphans
        continue
    }
    lappend branch_arrivals($branch) $value
}
if {![array size branch_arrivals]} {
    fail "no CLK register hangs below a clock_tap buffer"
} elseif {$orphans} {
    fail "$orphans CLK registers hang below no clock_tap buffer"
}
puts [format "%-10s %9s %9s %9s %9s" branch registers "min ns" "mean ns" "max ns"]
foreach branch [lsort [array names branch_arrivals]] {
    lassign [statistics $branch_arrivals($branch)] least most mean
    puts [format "%-10s %9d %9.3f %9.3f %9.3f" $branch [llength $branch_arrivals($branch)] $least $mean $most]
}

# PORT REGISTERS
# Registers whose D or Q reaches a port through combinational logic only.
# TEST and SCAN_EN are held by case analysis, and RSTN and the clocks are not
# data.
set data_inputs [get_ports {LD[*] LSPE LJ1 SCSN SMOSI}]
set data_outputs [get_ports {SD[*] SGRP[*] SVAL SMISO INTN}]
array set port_register {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    # Scan inputs on the LD pads are not functional paths.
    if {![string match */D [get_full_name $pin]]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "name == CLK"] {
        set port_register([get_full_name $clock_pin]) 1
    }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {[info exists register_clock([get_full_name $pin])]} {
        set port_register([get_full_name $pin]) 1
    }
}
puts [format "%-6s %9s %9s %9s %9s" clock registers "min ns" "max ns" "spread ns"]
foreach clock {CLK LCLK SCK} {
    set values {}
    foreach name [array names port_register] {
        if {[info exists register_clock($name)] && $register_clock($name) eq $clock} {
            set value [arrival [get_pins $name]]
            if {$value ne ""} {
                lappend values $value
            }
        }
    }
    if {![llength $values]} {
        fail "no port registers found on $clock"
        continue
    }
    lassign [statistics $values] least most mean
    puts [format "%-6s %9d %9.3f %9.3f %9.3f" $clock [llength $values] $least $most [expr {$most - $least}]]
}

# SRAM CLOCK ADVANCE
# Every macro must be clocked at least the limit ahead of the registers that
# drive its inputs and capture its outputs.
puts [format "%-50s %7s %7s %9s %9s" macro drivers capture "clock ns" "advance ns"]
foreach cell $macro_cells {
    set name [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "name == A_CLK"]
    set macro_arrival [arrival $clock_pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input && name != A_CLK"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]

    set drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[info exists register_clock([get_full_name $pin])]} {
            lappend drivers $pin
        }
    }
    set captures {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set register [get_cells -of_objects $pin]
        foreach register_pin [get_pins -of_objects $register -filter "name == CLK"] {
            if {[info exists register_clock([get_full_name $register_pin])]} {
                lappend captures $register_pin
            }
        }
    }
    if {![llength $drivers] || ![llength $captures] || $macro_arrival eq ""} {
        fail "$name: [llength $drivers] driving and [llength $captures] capturing registers found"
        continue
    }

    set earliest ""
    foreach pin [concat $drivers $captures] {
        set value [arrival $pin]
        if {$value ne "" && ($earliest eq "" || $value < [lindex $earliest 0])} {
            set earliest [list $value [get_full_name $pin]]
        }
    }
    set advance [expr {[lindex $earliest 0] - $macro_arrival}]
    puts [format "%-50s %7d %7d %9.3f %9.3f" $name [llength $drivers] [llength $captures] $macro_arrival $advance]
    if {$advance < $advance_limit} {
        fail [format "%s is clocked %.3f ns ahead of %s, less than %s ns" $name $advance [lindex $earliest 1] \
            $advance_limit]
    }
}

if {$failures} {
    puts "insertion_delay: $failures failed"
    exit 1
}
puts "insertion_delay: all passed"
