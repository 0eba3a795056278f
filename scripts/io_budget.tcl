source $::env(FLOW_DIR)/settings.tcl

set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

foreach name {FLOW_CORNER FLOW_CHECK_DB FLOW_SDC FLOW_BUDGET_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
        exit 1
    }
}

proc require_file {path what} {
    if {![file isfile $path]} {
        fail "missing $what $path"
        exit 1
    }
}

# LIBRARIES
# One corner per session, because with both loaded the generated clock SCLKO
# takes its latency from a mix of them.
set corner $::env(FLOW_CORNER)
switch $corner {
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
        fail "FLOW_CORNER is $corner, not slow or fast"
        exit 1
    }
}
foreach macro $macros {
    lappend views $kit/sg13g2_sram/lib/${macro}_${macro_corner}.lib
}
foreach view $views {
    require_file $view Liberty
}
require_file $::env(FLOW_CHECK_DB) database
require_file $::env(FLOW_SDC) SDC
set spef ""
if {[info exists ::env(FLOW_SPEF)]} {
    set spef $::env(FLOW_SPEF)
}
if {$spef ne ""} {
    require_file $spef SPEF
}
set output $::env(FLOW_BUDGET_OUT)

foreach view $views {
    read_liberty $view
}
read_db $::env(FLOW_CHECK_DB)

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
    fail "SDC $::env(FLOW_SDC) not read: $message"
    exit 1
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated"
    }
}

# PARASITICS
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted parasitics ([file tail $spef])"
} else {
    set ::flow_rc_corner $corner
    set_parasitics
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}
puts "corner $corner, [file tail $::env(FLOW_CHECK_DB)], $parasitics"

# PATH REPORTS
# Expanded clocks, input pins and six digits, so that every net, cell arc and
# clock term has a line of its own.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 6
sta::set_report_path_fields 1 0 0 0 0 0 0 0

proc path_text {path_end} {
    sta::redirect_string_begin
    sta::report_path_end $path_end
    return [sta::redirect_string_end]
}

# Worst path of one check between a group's ports and its clock. Paths under
# set_max_delay, such as the scan inputs on the LD pads, are not board timing.
proc worst_path {direction ports clock min_max} {
    if {$direction eq "in"} {
        set path_ends [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $min_max \
            -group_path_count 10000 -endpoint_path_count 1]
    } else {
        set path_ends [find_timing_paths -to $ports -path_delay $min_max -group_path_count 10000 \
            -endpoint_path_count 1]
    }
    set worst ""
    foreach path_end $path_ends {
        if {[$path_end is_path_delay] || [$path_end is_unconstrained]} {
            continue
        }
        if {$direction eq "in" && ![$path_end is_check]} {
            continue
        }
        if {$direction eq "out" && ![$path_end is_output_delay]} {
            continue
        }
        if {[get_name [$path_end target_clk]] ne $clock} {
            continue
        }
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

# Splits one reported path into board, pad, wire and register parts. Any line
# that is not one of the forms below fails, so that a path type the split
# does not know (a latch, a max_delay) is never misread.
proc split_path {text min_max} {
    set number {(-?[0-9]+\.[0-9]+)}
    set section header
    set start ""
    set launch_edge ""
    set capture_edge ""
    set launch_latency 0.0
    set capture_latency ""
    set board ""
    set output_delay ""
    set library 0.0
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    set uncertainty 0.0
    set pessimism 0.0
    set points {}
    set arrival ""
    set required ""
    set slack ""
    set clock_time ""

    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            continue
        }
        if {[regexp {^(Endpoint|Path Group|Path Type):} $line] || [regexp {^\s*\(.*\)\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s*Delay\s+Time\s+Description} $line]} {
            continue
        }
        if {[regexp "^\\s+$number\\s+data arrival time\$" $line -> time]} {
            if {$section eq "launch"} {
                set section capture
                set arrival $time
            }
            continue
        }
        if {[regexp "^\\s+$number\\s+data required time\$" $line -> time]} {
            if {$section eq "capture"} {
                set section summary
                set required $time
            }
            continue
        }
        if {[regexp "^\\s+$number\\s+slack \\((MET|VIOLATED)\\)\$" $line -> time]} {
            set slack $time
            continue
        }
        if {![regexp "^\\s*$number\\s+$number\\s+(?:\[\\^v\] )?(.*)\$" $line -> delay time description]} {
            return [list error "unparsed line: [string trim $line]"]
        }
        if {$section eq "header"} {
            set section launch
        }

        if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
            if {$section eq "launch"} {
                set launch_edge $time
            } else {
                set capture_edge $time
            }
            set clock_time $time
        } elseif {$description eq "clock source latency" || [regexp {^clock network delay} $description]} {
            set clock_time $time
        } elseif {$description eq "input external delay" && $section eq "launch"} {
            set launch_latency [expr {$clock_time - $launch_edge}]
            set board $delay
        } elseif {[regexp {^(\S+) \((\S+)\)$} $description -> pin cell]} {
            if {$section eq "launch"} {
                lappend points [list $pin $cell $delay $time]
            } else {
                set clock_time $time
            }
        } elseif {$section ne "capture"} {
            return [list error "unparsed line: [string trim $line]"]
        } else {
            # The capture clock ends at the first term that is not a clock line.
            if {$capture_latency eq "" && $capture_edge ne ""} {
                set capture_latency [expr {$clock_time - $capture_edge}]
            }
            if {$description eq "output external delay"} {
                set output_delay $delay
            } elseif {[regexp {^library (setup|hold|recovery|removal) time$} $description -> check]} {
                set library $delay
            } elseif {$description eq "clock uncertainty"} {
                set uncertainty $delay
            } elseif {$description eq "clock reconvergence pessimism"} {
                set pessimism $delay
            } else {
                return [list error "unparsed line: [string trim $line]"]
            }
        }
    }
    foreach {name value} [list start $start "launch edge" $launch_edge "capture edge" $capture_edge \
        "capture clock" $capture_latency arrival $arrival required $required slack $slack] {
        if {$value eq ""} {
            return [list error "no $name in the report"]
        }
    }
    if {$board eq "" && $output_delay eq ""} {
        return [list error "neither an input nor an output delay on the path"]
    }

    # Launch clock and data start. A register start shows its clock pin and
    # then its output pin, and the arc between them is the clock-to-output.
    set first 0
    set clock_to_output 0.0
    if {$board eq ""} {
        set first -1
        for {set index 0} {$index < [llength $points]} {incr index} {
            if {[string first "$start/" [lindex $points $index 0]] == 0} {
                set first $index
                break
            }
        }
        if {$first < 0 || $first + 1 >= [llength $points]} {
            return [list error "start register $start not found on the path"]
        }
        set launch_latency [expr {[lindex $points $first 3] - $launch_edge}]
        incr first
        set clock_to_output [lindex $points $first 2]
        set board [expr {-$output_delay}]
    }
    set data [lrange $points $first end]

    # Pad arc: the delay onto the output pin of a pad cell, which follows the
    # line of its input pin.
    set pad 0.0
    set pads {}
    set delay_cells 0.0
    set previous ""
    foreach point $data {
        lassign $point pin cell delay time
        set instance [file dirname $pin]
        if {$previous ne "" && $instance eq $previous} {
            if {[string match sg13g2_IOPad* $cell]} {
                set pad [expr {$pad + $delay}]
                lappend pads $instance
            }
            if {[string match sg13g2_dly* $cell]} {
                set delay_cells [expr {$delay_cells + $delay}]
            }
        }
        set previous $instance
    }
    if {[llength $pads] != 1} {
        return [list error "[llength $pads] pad cells on the data path, not 1"]
    }
    set wire [expr {[lindex $data end 3] - [lindex $data 0 3] - $pad}]
    if {abs([lindex $data end 3] - $arrival) > 0.001} {
        return [list error "path ends at [lindex $data end 3] ns against an arrival of $arrival ns"]
    }

    # Register part and the sum. Setup and recovery: edge = board + pad +
    # wire + register + slack. Hold and removal: edge + board + pad + wire =
    # register + slack.
    if {$min_max eq "max"} {
        set edge [expr {$capture_edge - $launch_edge}]
        set register [expr {$launch_latency + $clock_to_output - $capture_latency - $uncertainty - $pessimism \
            - $library}]
        set sum [expr {$edge - $board - $pad - $wire - $register}]
    } else {
        set edge [expr {$launch_edge - $capture_edge}]
        set register [expr {$capture_latency + $uncertainty + $pessimism + $library - $launch_latency \
            - $clock_to_output}]
        set sum [expr {$edge + $board + $pad + $wire - $register}]
    }
    if {abs($sum - $slack) > 0.001} {
        return [list error [format "parts add up to %.6f ns against a slack of %.6f ns" $sum $slack]]
    }
    return [list ok [dict create check $check edge $edge board $board pad $pad wire $wire register $register \
        slack $slack start $start end [lindex $data end 0] pad_cell [lindex $pads 0] delay_cells $delay_cells \
        capture_latency $capture_latency data $data]]
}

# PAD GROUPS
set groups {
    line      in  {LD[*] LSPE LJ1}      LCLK
    system    out {SD[*] SGRP[*] SVAL}  SCLKO
    "SPI in"  in  {SCSN SMOSI}          SCK
    "SPI out" out {SMISO}               SCK
}
set static_ports {RSTN TEST SCAN_EN INTN}

set rows {}
set notes {}
set paths [open [file rootname $output].paths w]
foreach {group direction patterns clock} $groups {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "$group: no clock $clock"
        continue
    }
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        fail "$group: no ports match $patterns"
        continue
    }
    foreach min_max {max min} {
        set path_end [worst_path $direction $ports $clock $min_max]
        if {$path_end eq ""} {
            fail "$group $min_max: no timed path against $clock"
            continue
        }
        set text [path_text $path_end]
        puts $paths "$group $min_max\n$text"
        lassign [split_path $text $min_max] status parts
        if {$status ne "ok"} {
            fail "$group $min_max: $parts"
            continue
        }
        if {$direction eq "in"} {
            set port [dict get $parts start]
        } else {
            set port [dict get $parts end]
        }
        lappend rows [list $group [dict get $parts check] $port $clock [dict get $parts edge] [dict get $parts board] \
            [dict get $parts pad] [dict get $parts wire] [dict get $parts register] [dict get $parts slack]]

        # NOTES
        # Cells ahead of an input pad sit on the bond wire's net.
        set check [dict get $parts check]
        if {$direction eq "in"} {
            set outside {}
            foreach point [dict get $parts data] {
                set instance [file dirname [lindex $point 0]]
                if {$instance eq [dict get $parts pad_cell]} {
                    break
                }
                if {$instance ne "." && [lsearch $outside $instance] < 0} {
                    lappend outside $instance
                }
            }
            if {[llength $outside]} {
                lappend notes "$group $check: $port passes [join $outside {, }] before [dict get $parts pad_cell]"
            }
        }
        if {$direction eq "out" && [dict get $parts capture_latency] != 0.0} {
            lappend notes [format "%s %s: %s is at its pin %.3f ns after the edge at its source" $group $check \
                $clock [dict get $parts capture_latency]]
        }
        if {[dict get $parts delay_cells] > 0.0} {
            lappend notes [format "%s %s: the wire part of %s holds %.3f ns of delay cells" $group $check $port \
                [dict get $parts delay_cells]]
        }
    }
}
close $paths
foreach name $static_ports {
    if {![llength [get_ports -quiet $name]]} {
        fail "static: no port $name"
    }
}

# TABLE
# Rounded to the picosecond, without a negative zero.
proc figure {value} {
    set text [format %.3f $value]
    if {$text eq "-0.000"} {
        set text 0.000
    }
    return $text
}

set columns {Group Check "Worst port" Clock Edge Board Pad Wire Register Slack}
set format "%-8s %-8s %-10s %-6s %7s %7s %7s %7s %8s %7s"
puts [format $format {*}$columns]
foreach row $rows {
    set figures {}
    foreach value [lrange $row 4 end] {
        lappend figures [figure $value]
    }
    puts [format $format {*}[lrange $row 0 3] {*}$figures]
}
puts [format "%-8s %-8s %s" static none "[join $static_ports {, }]: no board budget"]
foreach note $notes {
    puts "note: $note"
}

if {$failures} {
    file delete -force $output
    puts "io_budget: $failures failed, no table written"
    exit 1
}

# SHEET
set file [open $output w]
puts $file ".. list-table:: [string totitle $corner] corner, $parasitics (ns)"
puts $file "   :header-rows: 1"
puts $file ""
set marker "*"
foreach column $columns {
    puts $file "   $marker - $column"
    set marker " "
}
foreach row $rows {
    set cells [lrange $row 0 3]
    foreach value [lrange $row 4 end] {
        lappend cells [figure $value]
    }
    set marker "*"
    foreach cell $cells {
        puts $file "   $marker - $cell"
        set marker " "
    }
}
set marker "*"
foreach cell [list static none [join $static_ports {, }] "" "" "no budget" "" "" "" ""] {
    if {$cell eq ""} {
        puts $file "   $marker -"
    } else {
        puts $file "   $marker - $cell"
    }
    set marker " "
}
close $file
puts "table written to $output, paths to [file rootname $output].paths"
puts "io_budget: all parts add up"
