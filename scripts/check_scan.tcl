read_db $::env(FLOW_CHECK_DB)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# TEST MODE CONSTANTS
# TEST and SCAN_EN are 1 in shift mode. Their values are carried through
# buffers and inverters, which is all that the repair adds to these trees.
array set level {}
set pending {}
foreach port {TEST SCAN_EN} {
    set pad [$block findInst pad_$port]
    if {$pad eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
        fail "pad_$port drives no net"
        continue
    }
    set net [[$pad findITerm p2c] getNet]
    set level([$net getName]) 1
    lappend pending $net
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set value $level([$net getName])
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
            set output_value $value
        } elseif {[string match sg13g2_inv_* $master]} {
            set output_value [expr {1 - $value}]
        } else {
            continue
        }
        foreach output_pin [$inst getITerms] {
            set output [$output_pin getNet]
            if {[$output_pin isOutputSignal] && $output ne "NULL" && ![info exists level([$output getName])]} {
                set level([$output getName]) $output_value
                lappend pending $output
            }
        }
    }
}

# BACKWARD TRACE
# From a scan input or a scan output pad, back through buffers, inverters and
# muxes whose select is fixed in shift mode, to a scan flop's Q or an LD pad.
# Returns {kind object inversions} with kind flop, input or the reason for a
# stop.
proc trace_scan {iterm} {
    global level block
    set inversions 0
    for {set step 0} {$step < 200} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list unconnected [pin_name $iterm] $inversions]
        }
        set source [driver_of $net]
        if {$source eq ""} {
            return [list undriven [$net getName] $inversions]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        set pin [[$source getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "Q"} {
            return [list flop $inst $inversions]
        }
        if {[regexp {^pad_LD_(\d+)$} [$inst getName] -> index] && $pin eq "p2c"} {
            return [list input $index $inversions]
        }
        if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set iterm [$inst findITerm A]
            incr inversions
        } elseif {[string match sg13g2_mux2_* $master]} {
            set select [[$inst findITerm S] getNet]
            if {$select eq "NULL" || ![info exists level([$select getName])]} {
                return [list "mux [$inst getName] with a select that is not fixed in shift mode" "" $inversions]
            }
            set iterm [$inst findITerm [expr {$level([$select getName]) ? "A1" : "A0"}]]
        } else {
            return [list "[$inst getName] ($master)" "" $inversions]
        }
    }
    return [list "a path of over 200 cells" "" $inversions]
}

# CLOCK DOMAINS
# Each flop's clock pin is traced back through buffers, inverters and clock
# gates to the CLK, LCLK or SCK pad. The count of inverters on the way tells
# a falling-edge flop.
array set net_domain {}
proc clock_domain {net} {
    global net_domain
    set name [$net getName]
    if {[info exists net_domain($name)]} {
        return $net_domain($name)
    }
    set net_domain($name) [list "a loop" 0]
    set source [driver_of $net]
    set inversions 0
    if {$source eq ""} {
        set domain "undriven net $name"
    } else {
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^pad_(CLK|LCLK|SCK)$} [$inst getName] -> port]} {
            set domain $port
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            lassign [clock_domain [[$inst findITerm CLK] getNet]] domain inversions
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [[$inst findITerm A] getNet] ne "NULL"} {
            lassign [clock_domain [[$inst findITerm A] getNet]] domain inversions
            if {[string match sg13g2_inv_* $master]} {
                set inversions [expr {1 - $inversions}]
            }
        } else {
            set domain "[$inst getName] ($master)"
        }
    }
    set net_domain($name) [list $domain $inversions]
    return $net_domain($name)
}

# SCAN FLOPS
set flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfbbp|dlhq|dllr)} $master]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flops or latches are not scan flops"
}
if {![llength $flops]} {
    fail "no scan flops"
}

array set domain {}
array set falling {}
array set successor {}
set unclocked 0
set enable_faults 0
set trace_faults 0
set branch_faults 0
foreach flop $flops {
    set name [$flop getName]
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        set domain($name) "unconnected clock pin"
        set falling($name) 0
    } else {
        lassign [clock_domain $clock_net] domain($name) falling($name)
    }
    if {$domain($name) ni {CLK LCLK SCK}} {
        if {[incr unclocked] <= 10} {
            fail "clock of $name comes from $domain($name), not a clock pad"
        }
    }

    set enable [[$flop findITerm SCE] getNet]
    if {$enable eq "NULL" || ![info exists level([$enable getName])] || $level([$enable getName]) != 1} {
        if {[incr enable_faults] <= 10} {
            fail "scan enable of $name is not 1 in shift mode"
        }
    }

    lassign [trace_scan [$flop findITerm SCD]] kind source inversions
    if {$kind eq "flop"} {
        set key [$source getName]
    } elseif {$kind eq "input"} {
        set key LD$source
    } else {
        if {[incr trace_faults] <= 10} {
            fail "scan input of $name traces to $kind $source"
        }
        continue
    }
    if {[info exists successor($key)]} {
        if {[incr branch_faults] <= 10} {
            fail "$key feeds the scan inputs of both [lindex $successor($key) 0] and $name"
        }
        continue
    }
    set successor($key) [list $name $inversions]
}
foreach {count what} [list $unclocked "flops with no clock pad" $enable_faults "scan enables not held at 1" \
    $trace_faults "scan inputs that trace to no flop or LD pad" $branch_faults "scan outputs that branch"] {
    if {$count > 10} {
        fail "$count $what in all"
    }
}

# CHAIN ENDS
# With TEST at 1, SD[n] must show the last flop of chain n.
array set chain_end {}
for {set index 0} {$index < 32} {incr index} {
    set pad [$block findInst pad_SD_$index]
    if {$pad eq "NULL"} {
        fail "pad_SD_$index is missing"
        continue
    }
    lassign [trace_scan [$pad findITerm c2p]] kind source inversions
    if {$kind eq "flop"} {
        set chain_end($index) [list [$source getName] $inversions]
    } else {
        set chain_end($index) [list "" $kind]
    }
}

# CHAINS
# Each chain is walked from its LD pad along the scan inputs.
array set on_chain {}
set chains 0
set report {}
for {set index 0} {$index < 32} {incr index} {
    if {![info exists successor(LD$index)]} {
        if {[lindex $chain_end($index) 0] ne ""} {
            fail "SD\[$index\] shows [lindex $chain_end($index) 0] in test mode, but LD\[$index\] starts no chain"
        }
        continue
    }
    incr chains
    lassign $successor(LD$index) current inversions
    set first $current
    set length 0
    set domains {}
    set last ""
    set time 0
    set falling_flops 0
    while {$current ne ""} {
        if {[info exists on_chain($current)]} {
            fail "chain $index runs into $current a second time"
            break
        }
        set on_chain($current) $index
        incr length
        incr falling_flops $falling($current)
        set time [expr {$time + 1 + ($time + 1 + $falling($current)) % 2}]
        if {$domain($current) ni $domains} {
            lappend domains $domain($current)
        }
        set last $current
        set current ""
        if {[info exists successor($last)]} {
            lassign $successor($last) current step_inversions
            incr inversions $step_inversions
        }
    }
    if {[llength $domains] != 1} {
        fail "chain $index mixes clock domains [join $domains {, }]"
    }
    lassign $chain_end($index) end end_inversions
    if {$end eq ""} {
        fail "chain $index ends on $last, but SD\[$index\] traces to $end_inversions in test mode"
    } elseif {$end ne $last} {
        fail "chain $index ends on $last, but SD\[$index\] shows $end in test mode"
    } else {
        incr inversions $end_inversions
    }
    if {[regexp {(^|\.)stage1(\$|_reg|\[|$)} $last]} {
        fail "chain $index ends on the first stage of a synchronizer, $last"
    }
    lappend report [list $index [join $domains ,] $length [expr {$inversions % 2}] [expr {$time / 2}] \
        $falling_flops $first $last]
}

set orphans 0
foreach flop $flops {
    if {![info exists on_chain([$flop getName])]} {
        if {[incr orphans] <= 10} {
            fail "scan flop [$flop getName] is on no chain from an LD pad"
        }
    }
}
if {$orphans > 10} {
    fail "$orphans scan flops in all are on no chain from an LD pad"
}
if {$chains > 32 || $chains == 0} {
    fail "$chains chains"
}

# REPORT
# The chain list feeds the scan flush simulation.
puts [format "%-6s %-7s %7s %8s %7s %9s  %s" chain domain flops falling cycles inverted "first and last flop"]
set total 0
foreach row $report {
    lassign $row index clock length inverted cycles falling_flops first last
    puts [format "%-6d %-7s %7d %8d %7d %9d  %s ... %s" $index $clock $length $falling_flops $cycles $inverted \
        $first $last]
    incr total $length
}
puts "scan flops [llength $flops], on chains $total, chains $chains"
if {[info exists ::env(FLOW_SCAN_CHAINS)]} {
    set handle [open $::env(FLOW_SCAN_CHAINS) w]
    foreach row $report {
        puts $handle [lrange $row 0 4]
    }
    close $handle
}

if {$failures} {
    puts "check_scan: $failures failed"
    exit 1
}
puts "check_scan: all passed"
