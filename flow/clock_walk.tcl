# Netlist walks and helpers for the clock tree, shared by the tree stage
# (flow/cts.tcl), the SRAM lead stage (flow/sram_lead.tcl) and the ECO
# (flow/eco.tcl). They read the global block.

set db [ord::get_db]
# The kit's fanout limit of 8 binds the tree as well.
set fanout_limit 8

# NETLIST WALKS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# Output pin of a cell that passes a clock on: buffer, inverter or clock gate.
proc clock_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return [$inst findITerm X]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [$inst findITerm Y]
    }
    if {[string match sg13g2_slgcp_* $master]} {
        return [$inst findITerm GCLK]
    }
    return ""
}

# Clock input of the same cells.
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
        return [$inst findITerm CLK]
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        return [$inst findITerm A]
    }
    return ""
}

# Every net of a clock network below the given net, in breadth-first order.
proc clock_nets {root} {
    set nets [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [loads_of $net] {
            set output [clock_output [$load getInst]]
            if {$output eq "" || [$output getNet] eq "NULL"} {
                continue
            }
            lappend nets [$output getNet]
            lappend pending [$output getNet]
        }
    }
    return $nets
}

# Register and macro clock pins below the given net. With gated set, only
# those behind a clock gate, and with gated clear, only the others.
proc clock_sinks {root {gated ""}} {
    set sinks {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net behind_gate
        foreach load [loads_of $net] {
            set inst [$load getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock]} {
                if {$gated eq "" || $gated == $behind_gate} {
                    lappend sinks $load
                }
                continue
            }
            set output [clock_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                set next_gated [expr {$behind_gate || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]}]
                lappend pending [list [$output getNet] $next_gated]
            }
        }
    }
    return $sinks
}

proc arrival {pin_name} {
    return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Width and height of the bounding box of the pins.
proc extent {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_centre $pin] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc new_buffer {master name x y type} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    [$buffer findITerm X] connect $net
    return $buffer
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

proc mean_below {buffer} {
    set values {}
    foreach pin [clock_sinks [[$buffer findITerm X] getNet]] {
        if {[is_register [$pin getInst]]} {
            lappend values [arrival [pin_name $pin]]
        }
    }
    return [mean $values]
}

# Registers that drive a macro input or capture a macro output, through
# buffers only.
proc macro_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            while {$driver ne "" && [is_buffer [$driver getInst]]} {
                set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
            }
            if {$driver ne "" && [is_register [$driver getInst]]} {
                lappend registers [$driver getInst]
            }
        } else {
            set pending [list $net]
            while {[llength $pending]} {
                set pending [lassign $pending next]
                foreach load [$next getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set inst [$load getInst]
                    if {[is_register $inst]} {
                        lappend registers $inst
                    } elseif {[is_buffer $inst]} {
                        lappend pending [[$inst findITerm X] getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $registers]
}

# The first net above the pin whose driver takes the clock at or before
# time and which drives fewer than 8 loads, or "" at the top of the tree.
proc tap_above {pin time} {
    global fanout_limit
    set net [$pin getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [clock_input $inst]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
        if {[arrival [pin_name $input]] <= $time && [llength [loads_of $net]] < $fanout_limit} {
            return $net
        }
    }
}

# Places a buffer at the driver of a net, or at the clock pad's core pin.
proc place_beside_driver {inst net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "[$net getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[string match PAD* [$master getType]]} {
        # The pad stands in the ring: the buffer goes beside the trunk's first one.
        lassign [[[ord::get_db_block] findInst clock_trunk_south] getLocation] x y
    } elseif {[$master isBlock]} {
        lassign [pin_centre $driver] x y
    } else {
        lassign [[$driver getInst] getLocation] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# SRAM LEAD ON GLOBAL ROUTES
# The feed buffer above an SRAM's clock pin.
proc sram_feed {pin} {
    set net [$pin getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "no SRAM feed above [pin_name $pin]"
        }
        set inst [$driver getInst]
        if {[string match sram_clock_feed_* [$inst getName]]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            error "[$inst getName] above [pin_name $pin] is no buffer"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Every SRAM that leads its earliest input or capture register by less than
# least_lead at slow is hung higher up the tree, its feed buffer beside the
# new net's driver. On r39's and r44's routed wires the fast lead was 0.37 to
# 0.40 times the slow one (bank 5 in r44: 0.824 and 0.308 ns against 1.1 ns
# asked on the tree's estimate); the SRAM lead stage asks 1.3 ns on
# its routes (flow/sram_lead.tcl).
proc lead_sram_feeds {least_lead {channel stdout}} {
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins [$inst findITerm A_CLK]
        }
    }
    if {[llength $macro_pins] != 10} {
        error "found [llength $macro_pins] macro clock pins, not 10"
    }
    foreach pin $macro_pins {
        set macro [$pin getInst]
        set feed [sram_feed $pin]
        set registers [macro_registers $macro]
        set earliest [tcl::mathfunc::min {*}[lmap register $registers {arrival [$register getName]/CLK}]]
        set lead [expr {$earliest - [arrival [pin_name $pin]]}]
        if {$lead >= $least_lead} {
            puts $channel [format "%s: leads by %.3f ns at slow" [$macro getName] $lead]
            continue
        }
        set input [$feed findITerm A]
        set higher [tap_above $input [expr {[arrival [pin_name $input]] - ($least_lead - $lead)}]]
        if {$higher eq ""} {
            puts $channel [format "%s: leads by %.3f ns at slow, no earlier tap" [$macro getName] $lead]
            continue
        }
        $input disconnect
        $input connect $higher
        place_beside_driver $feed $higher
        puts $channel [format "%s: leads by %.3f ns at slow, tapped on %s" [$macro getName] $lead [$higher getName]]
    }
}

# Takes a buffer (A to X) out of the netlist: its loads move to its input
# net, and it is disconnected. Returns the moved pins as {instance pin}
# name pairs, since a load may be taken out in turn. The instance and its
# emptied output net stay in the database until destroy_taken_out: in an
# incremental global route session, the antenna repair after the ECO's route
# crashed in dbInst::getBBox once such instances had been destroyed (r53b).
set taken_out {}
proc take_out_buffer {inst} {
    set feed [[$inst findITerm A] getNet]
    set net [[$inst findITerm X] getNet]
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        $iterm disconnect
        $iterm connect $feed
        lappend moved [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    lappend ::taken_out [list [$inst getName] [$net getName]]
    return $moved
}

# The emptied output nets of the buffers taken out.
proc taken_out_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach pair $::taken_out {
        set net [$block findNet [lindex $pair 1]]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Destroys the buffers taken out and their emptied nets, wires included.
proc destroy_taken_out {} {
    set block [ord::get_db_block]
    foreach pair $::taken_out {
        lassign $pair inst_name net_name
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} {
            odb::dbInst_destroy $inst
        }
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    set count [llength $::taken_out]
    set ::taken_out {}
    return $count
}

# The nets that the moved pins of take_out_buffer are on now, for those
# whose instance is still there.
proc moved_pin_nets {moved} {
    set block [ord::get_db_block]
    set nets {}
    foreach pair $moved {
        lassign $pair name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# LEAF SPLITS
# Groups of at most size pins, by halving along the longer side of their
# bounding box, so that each group is compact and of about equal count. With
# span set, a group is also halved until neither side exceeds it.
proc cluster {pins size {span 0}} {
    if {[llength $pins] == 1} {
        return [list $pins]
    }
    lassign [extent $pins] width height
    if {[llength $pins] <= $size && ($span == 0 || max($width, $height) <= $span)} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        lassign [pin_centre $pin] x y
        lappend points [list $x $y $pin]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [cluster [lrange $sorted $half end] $size $span]]
}

# Splits every leaf net whose pins, driver included, spread over more than
# the leaf span (120 um at the tree stage); new buffers are named prefix_N. Clustering by count
# alone left leaf buffers driving up to 0.47 pF across a channel (628 ps of
# clock pin slew at slow in r30).
# With max_slew set (ns, in a timed session), only nets with a load whose
# clock slew exceeds it are split.
proc split_wide_leaves {root {prefix clock_leaf} {span_um 120} {max_slew ""}} {
    global fanout_limit
    set leaf_span [expr {$span_um * [[ord::get_db_block] getDefUnits]}]
    set split 0
    foreach net [clock_nets $root] {
        set loads [loads_of $net]
        set driver [driver_of $net]
        if {![llength $loads] || $driver eq "" || [clock_input [$driver getInst]] eq ""} {
            continue
        }
        # The builder's dummy loads (clkload*, inverters with no output
        # net) do not make a net a branch: counted as such, they kept
        # channel leaf nets of 840 um from being split (236 ps of clock pin
        # slew at typ on r52's extraction, limit 150 ps).
        set leaf 1
        foreach load $loads {
            set output [clock_output [$load getInst]]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                set leaf 0
            }
        }
        if {!$leaf} {
            continue
        }
        lassign [extent [concat $loads [list $driver]]] width height
        if {max($width, $height) <= $leaf_span} {
            continue
        }
        if {$max_slew ne ""} {
            set worst 0.0
            foreach load $loads {
                set slew [get_property [sta::find_pin [pin_name $load]] slew_max]
                if {[string is double -strict $slew]} {
                    set worst [expr {max($worst, $slew)}]
                }
            }
            if {$worst <= $max_slew} {
                continue
            }
        }
        foreach group [cluster $loads $fanout_limit [expr {$leaf_span / 2}]] {
            set x 0
            set y 0
            foreach pin $group {
                lassign [pin_centre $pin] px py
                incr x $px
                incr y $py
            }
            set buffer [new_buffer sg13g2_buf_8 ${prefix}_[incr ::leaf_count] \
                [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] CLOCK]
            foreach pin $group {
                $pin disconnect
                $pin connect [[$buffer findITerm X] getNet]
            }
            [$buffer findITerm A] connect $net
        }
        incr split
    }
    return $split
}
set leaf_count 0
