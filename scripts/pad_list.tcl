set database $::env(FLOW_CHECK_DB)
set output $::env(FLOW_PAD_LIST)
set run $::env(FLOW_RUN)
if {![file exists $database]} {
    puts "FAIL missing database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

set leads 100
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# PREDECESSOR ORDER
# Signal pads of the west and east rows in lead order, counter-clockwise. The
# north and south rows must hold their signals, in the order placed.
proc bus {port high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$port\[$bit\]"
    }
    return $names
}
set ordered(west) [concat [bus LD 31 0] LSPE LJ1 LCLK]
set ordered(east) [concat [bus SD 31 0] [bus SGRP 3 0] SVAL SCLKO]
set unordered(north) {SCK SCSN SMOSI SMISO}
set unordered(south) {CLK RSTN INTN TEST SCAN_EN}
set supplies {sg13g2_IOPadVdd {VDD vdd core} sg13g2_IOPadVss {VSS vss core} sg13g2_IOPadIOVdd {IOVDD iovdd io}
    sg13g2_IOPadIOVss {IOVSS iovss io}}
set supply_pads {VDD 4 VSS 4 IOVDD 3 IOVSS 3}

# PADS
# The bond pad is the 70 um square that flow/gds.py places 4 um off each pad
# cell's outer edge (with a bridge of pad metal across the gap), so its
# centre is 39 um outside that edge in the pad's own frame.
set bond_depth [expr {round(39.0 * $dbu)}]
foreach side {west south east north} {
    set row($side) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
        continue
    }
    set name [$inst getName]
    set cell [$master getName]
    set box [$inst getBBox]

    set centre [odb::new_Point [expr {[$master getWidth] / 2}] -$bond_depth]
    [$inst getTransform] apply $centre
    set x [$centre getX]
    set y [$centre getY]
    if {$x < [$box xMin]} {
        set side west
        set edge_gap [expr {[$box xMin] - [$die xMin]}]
    } elseif {$x > [$box xMax]} {
        set side east
        set edge_gap [expr {[$die xMax] - [$box xMax]}]
    } elseif {$y < [$box yMin]} {
        set side south
        set edge_gap [expr {[$box yMin] - [$die yMin]}]
    } elseif {$y > [$box yMax]} {
        set side north
        set edge_gap [expr {[$die yMax] - [$box yMax]}]
    } else {
        fail "$name: its bond pad falls inside the cell"
        continue
    }
    set gaps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
    if {$edge_gap != [tcl::mathfunc::min {*}$gaps] || $edge_gap < 2 * $bond_depth ||
        $edge_gap > [$master getHeight]} {
        fail "$name faces the $side edge but is not in the $side row"
        continue
    }

    if {[dict exists $supplies $cell]} {
        lassign [dict get $supplies $cell] signal pin domain
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne $signal} {
            fail "$name ($cell) is not on net $signal"
            continue
        }
    } else {
        set domain io
        set signal ""
        set iterm [$inst findITerm pad]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set bterms [[$iterm getNet] getBTerms]
            if {[llength $bterms] == 1} {
                set signal [[lindex $bterms 0] getName]
            }
        }
        if {$signal eq ""} {
            fail "$name ($cell) reaches no single port"
            continue
        }
    }

    switch $side {
        west {set key [expr {-$y}]}
        south {set key $x}
        east {set key $y}
        north {set key [expr {-$x}]}
    }
    lappend row($side) [list $key $name $signal $cell $domain $x $y]
}

# LEAD ORDER
# Lead 1 is the north end of the west row, and leads run counter-clockwise.
set pads {}
foreach side {west south east north} {
    set sorted [lsort -integer -index 0 $row($side)]
    set signals {}
    set previous ""
    foreach pad $sorted {
        lassign $pad key name signal
        if {$key eq $previous} {
            fail "$name shares its place in the $side row with another pad"
        }
        set previous $key
        if {![dict exists $supplies [lindex $pad 3]]} {
            lappend signals [list $signal $name]
        }
        lappend pads [linsert $pad 1 $side]
    }
    if {[info exists ordered($side)]} {
        set expected $ordered($side)
        foreach entry $signals expected_signal $expected {
            lassign $entry signal name
            if {$signal ne $expected_signal} {
                if {$signal eq ""} {
                    fail "$expected_signal has no pad in the $side row"
                } elseif {$expected_signal eq ""} {
                    fail "$name ($signal) is not a signal of the $side row"
                } else {
                    fail "$name ($signal) cannot take the $side row's lead of $expected_signal"
                }
                break
            }
        }
    } else {
        set found [lsort [lmap entry $signals {lindex $entry 0}]]
        if {$found ne [lsort $unordered($side)]} {
            fail "the $side row holds {$found}, not {[lsort $unordered($side)]}"
        }
    }
}

set total [llength $pads]
dict for {supply count} $supply_pads {
    set found [llength [lsearch -all -exact -index 3 $pads $supply]]
    if {$found != $count} {
        fail "$found $supply pads, expected $count"
    }
}
if {$total == 0 || $total > $leads} {
    fail "$total pads for $leads leads"
}
if {$failures} {
    puts "FAIL no pad list written"
    exit 1
}

# TABLE
set domains {core core io I/O}
set rows {}
set lead 0
foreach pad $pads {
    lassign $pad key side name signal cell domain x y
    incr lead
    lappend rows [list $lead $name $signal $side $cell [dict get $domains $domain] \
        [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]]]
}
for {incr lead} {$lead <= $leads} {incr lead} {
    lappend rows [list $lead "" "not connected" "" "" "" "" ""]
}
set header {Lead Pad Signal Side Cell Domain {Bond x (um)} {Bond y (um)}}
set widths {}
foreach column $header {
    lappend widths [string length $column]
}
foreach line $rows {
    set index 0
    foreach value $line {
        lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
        incr index
    }
}
proc table_line {values widths} {
    set cells {}
    foreach value $values width $widths {
        lappend cells [format %-${width}s $value]
    }
    return [string trimright [join $cells "  "]]
}
set rule [table_line [lmap width $widths {string repeat = $width}] $widths]

set temporary $output.new
set handle [open $temporary w]
puts $handle ".. Generated by make pad-list (scripts/pad_list.tcl) from the final database of run $run."
puts $handle ""
puts $handle $rule
puts $handle [table_line $header $widths]
puts $handle $rule
foreach line $rows {
    puts $handle [table_line $line $widths]
}
puts $handle $rule
close $handle
file rename -force $temporary $output
puts "pad list: $total pads on $leads leads, written to $output"
