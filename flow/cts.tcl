source $::env(FLOW_DIR)/settings.tcl

read_corner_libraries
read_db $build/place/placed.odb
read_constraints
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells -hier -filter "ref_name =~ sg13g2_dlygate*"]
# Hold repair had put buffers between ports and their pads (LD[1], LD[10], LJ1).
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells pad_*] -filter "name == pad"]]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set reports $build/cts
source $::env(FLOW_DIR)/clock_walk.tcl

# BUFFER TREES
# Drives the pins from net through levels of buffers with at most 8 loads
# each, every buffer at the centre of its loads, so that every pin sees the
# same number of buffers. With single set, net drives one buffer only.
proc drive_pins {net pins master prefix type single} {
    global fanout_limit buffer_count
    while {[llength $pins] > $fanout_limit || ($single && [llength $pins] > 1)} {
        set next {}
        foreach group [cluster $pins $fanout_limit] {
            set x 0
            set y 0
            foreach pin $group {
                lassign [pin_centre $pin] px py
                incr x $px
                incr y $py
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set buffer [new_buffer $master ${prefix}_[incr buffer_count] $x $y $type]
            set output [[$buffer findITerm X] getNet]
            foreach pin $group {
                $pin disconnect
                $pin connect $output
            }
            lappend next [$buffer findITerm A]
        }
        set pins $next
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}
set buffer_count 0

# Splits every net of a clock network that drives more than 8 loads.
proc limit_clock_fanout {root} {
    global fanout_limit
    set split 0
    foreach net [clock_nets $root] {
        set loads [loads_of $net]
        if {[llength $loads] > $fanout_limit} {
            drive_pins $net $loads sg13g2_buf_8 clock_split CLOCK 0
            incr split
        }
    }
    return $split
}


# SRAM CLOCKS OFF THE TREE
# The macros are clocked from a branch of their own (below), so they are
# taken off the clock net while the register tree is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] eq "NULL"} {
        error "[$inst getName]/A_CLK is unconnected"
    }
    lappend macro_pins $pin
    $pin disconnect
}
if {[llength $macro_pins] != 10} {
    error "found [llength $macro_pins] macro clock pins, not 10"
}

# MIDDLE GAP
# The floorplan keeps the middle gap between the bank rows free of cells. It
# holds the core centre, where the tree's root buffers belong, so its
# blockage is lifted here. Later cells are repair buffers only.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set lifted 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $centre_x && $centre_x < [$box xMax] && [$box yMin] < $centre_y && $centre_y < [$box yMax]} {
        if {[$blockage getMaxDensity] != 0.0 && [$blockage getMaxDensity] < 100.0} {
            error "the blockage over the core centre is not a hard one"
        }
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
if {$lifted != 1} {
    error "found $lifted blockages over the core centre, not 1"
}

# FLOORPLAN REGIONS
# Banks 0 to 3 form the west column from north to south, banks 4 to 7 the
# east one. Channel A lies between rows 1 and 2, channel B between rows 3
# and 4, and the middle gap between rows 2 and 3. The bands above and below
# the array are blocked over its width, so the north and south strips hold
# cells only at the ends of the west and east strips.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
        set bank($index) [$inst getBBox]
    }
}
if {[array size bank] != 8} {
    error "found [array size bank] banks, not 8"
}
set west_edge [$bank(0) xMin]
set east_edge [$bank(4) xMax]
set spine_x [expr {([$bank(0) xMax] + [$bank(4) xMin]) / 2}]
set gap_y [expr {([$bank(2) yMax] + [$bank(1) yMin]) / 2}]
set channel_a_y [expr {([$bank(1) yMax] + [$bank(0) yMin]) / 2}]
set channel_b_y [expr {([$bank(3) yMax] + [$bank(2) yMin]) / 2}]
set channel_a_top [$bank(0) yMin]
set channel_a_bottom [$bank(1) yMax]
set channel_b_top [$bank(2) yMin]
set channel_b_bottom [$bank(3) yMax]

proc branch_of {iterm} {
    global west_edge east_edge spine_x channel_a_top channel_a_bottom channel_b_top channel_b_bottom
    lassign [pin_centre $iterm] x y
    if {$x < $west_edge} {
        return west
    } elseif {$x > $east_edge} {
        return east
    }
    set side [expr {$x < $spine_x ? "west" : "east"}]
    if {$y > $channel_a_bottom - 100000 && $y < $channel_a_top + 100000} {
        return channel_a_$side
    } elseif {$y > $channel_b_bottom - 100000 && $y < $channel_b_top + 100000} {
        return channel_b_$side
    } elseif {$x < $spine_x} {
        return west
    }
    return east
}

# CLK TRUNK AND BRANCHES
# CLK enters at the middle of the south pad row. The trunk climbs the spine
# from a buffer beside the pad to one in channel B and the root in the
# middle gap, and goes on to channel A. Each region gets a tap buffer, and
# the builder hangs its tree from the tap: the west and east strips from the
# ends of the middle gap, the channels from the spine.
set pad_pin [[$block findInst pad_CLK] findITerm p2c]
set clock_net [$pad_pin getNet]
set sclko_pin [[$block findInst pad_SCLKO] findITerm c2p]
$sclko_pin disconnect
set clock_loads [loads_of $clock_net]

# The pad stands below the blocked south band, and its weak output took
# 0.66 ns to drive the 1 mm up to channel B. An opening of 40 by 20 um in
# the band beside the pad takes the trunk's first buffer.
lassign [pin_centre $pad_pin] pad_x pad_y
set opened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $pad_x && $pad_x < [$box xMax] && [$box yMin] == [$core yMin]} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set left [expr {$pad_x - 20 * $dbu}]
        set right [expr {$pad_x + 20 * $dbu}]
        odb::dbBlockage_destroy $blockage
        odb::dbBlockage_create $block $x1 $y1 $left $y2
        odb::dbBlockage_create $block $right $y1 $x2 $y2
        odb::dbBlockage_create $block $left [expr {$y1 + 20 * $dbu}] $right $y2
        incr opened
        break
    }
}
if {$opened != 1} {
    error "found no blocked band above the CLK pad"
}

set trunk_master sg13g2_buf_16
set trunk_south [new_buffer $trunk_master clock_trunk_south [expr {$pad_x - 5 * $dbu}] [expr {[$core yMin] + 4 * $dbu}] CLOCK]
[$trunk_south findITerm A] connect $clock_net
set trunk_channel_b [new_buffer $trunk_master clock_trunk_channel_b $spine_x $channel_b_y CLOCK]
[$trunk_channel_b findITerm A] connect [[$trunk_south findITerm X] getNet]
set clock_root [new_buffer $trunk_master clock_root $spine_x $gap_y CLOCK]
[$clock_root findITerm A] connect [[$trunk_channel_b findITerm X] getNet]
set trunk_channel_a [new_buffer $trunk_master clock_trunk_channel_a $spine_x $channel_a_y CLOCK]
[$trunk_channel_a findITerm A] connect [[$clock_root findITerm X] getNet]

# A channel runs 3.1 mm across the core, and one tree from the spine put
# bank 1's capture registers 0.9 ns behind the channel's mean. Each channel
# is therefore tapped twice, in the middle of each bank column, so that a
# tree spans one bank pair only.
set tap_offset [expr {20 * $dbu}]
set west_column_x [expr {([$bank(0) xMin] + [$bank(0) xMax]) / 2}]
set east_column_x [expr {([$bank(4) xMin] + [$bank(4) xMax]) / 2}]
set branches {west east channel_a_west channel_a_east channel_b_west channel_b_east}
foreach {branch x y feed} [list \
    west [expr {$west_edge + $tap_offset}] $gap_y $clock_root \
    east [expr {$east_edge - 2 * $tap_offset}] $gap_y $clock_root \
    channel_a_west $west_column_x $channel_a_y $trunk_channel_a \
    channel_a_east $east_column_x $channel_a_y $trunk_channel_a \
    channel_b_west $west_column_x $channel_b_y $trunk_channel_b \
    channel_b_east $east_column_x $channel_b_y $trunk_channel_b] {
    set tap($branch) [new_buffer $trunk_master clock_tap_$branch $x $y CLOCK]
    [$tap($branch) findITerm A] connect [[$feed findITerm X] getNet]
    set tap_net($branch) [[$tap($branch) findITerm X] getNet]
}

foreach pin $clock_loads {
    if {[$pin getInst] eq $trunk_south} {
        continue
    }
    set branch [branch_of $pin]
    $pin disconnect
    $pin connect $tap_net($branch)
}

# LINE AND SPI INPUT REGISTERS
# The registers that capture LD, LSPE and LJ1 (LCLK), and SCSN and SMOSI
# (SCK), get a short branch straight from their clock pad, built after the
# tree. On the full LCLK tree they were clocked 1.8 ns after the pad at slow,
# which the 1.0 ns minimum input delay cannot cover (LD[0] hold -0.144 ns at
# sign-off in r26).
proc input_registers {ports clock_net} {
    set pins {}
    foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
        if {![string match */D [get_full_name $pin]]} {
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq $clock_net && $clock_pin ni $pins} {
            lappend pins $clock_pin
        }
    }
    return $pins
}
foreach {clock pad ports} {
    LCLK pad_LCLK {LD[*] LSPE LJ1}
    SCK pad_SCK {SCSN SMOSI}
} {
    set output [[$block findInst $pad] findITerm p2c]
    set input_pins($clock) [input_registers $ports [$output getNet]]
    if {[llength $input_pins($clock)] == 0} {
        error "no $clock input registers found"
    }
    foreach pin $input_pins($clock) {
        $pin disconnect
    }
    puts "$clock input registers: [llength $input_pins($clock)]"

    # The pad's own output is weak, and r25 took 0.55 ns from LCLK's pad to
    # its tree, so a buffer beside the pad drives the whole clock.
    lassign [pin_centre $output] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set buffer [new_buffer sg13g2_buf_16 [string tolower $clock]_pad_buffer $x $y CLOCK]
    set loads [loads_of [$output getNet]]
    foreach pin $loads {
        $pin disconnect
        $pin connect [[$buffer findITerm X] getNet]
    }
    [$buffer findITerm A] connect [$output getNet]
    set pad_net($clock) [[$buffer findITerm X] getNet]
    set input_root($clock) [new_buffer sg13g2_buf_16 [string tolower $clock]_input_root $x $y CLOCK]
    [$input_root($clock) findITerm A] connect [$output getNet]
}

# TREE BUILDER
# The kit's fanout limit of 8 binds the tree as well, so leaves are clustered
# by 8 at most. Only the listed nets get a tree.
proc build_trees {nets} {
    puts "clock nets given to the tree builder: [llength $nets]"
    estimate_parasitics -placement
    clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
        -clk_nets [join [lmap net $nets {$net getName}] " "] \
        -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
        -distance_between_buffers 500
}

# Every net below a tap or a clock pad, clock gate outputs included, is
# given to the builder.
set tree_nets {}
foreach root [concat [lmap branch $branches {set tap_net($branch)}] $pad_net(LCLK) $pad_net(SCK)] {
    foreach net [clock_nets $root] {
        if {[llength [loads_of $net]] > 0} {
            lappend tree_nets $net
        }
    }
}

# GATED AND FREE SUB-BRANCHES
# The builder balances a clock gate against the registers beside it as if
# the gate were a register, so the tree below the gate comes on top: gated
# registers were 0.45 ns later than free ones in the east strip. In a strip
# the gates and the free registers therefore get trees of their own, each
# from a tap beside the branch tap, balanced once built.
foreach branch $branches {
    set sub_branches($branch) {}
    set free {}
    set gates {}
    foreach load [loads_of $tap_net($branch)] {
        if {[clock_output [$load getInst]] eq ""} {
            lappend free $load
        } else {
            lappend gates $load
        }
    }
    if {![llength $free] || ![llength $gates]} {
        continue
    }
    lassign [$tap($branch) getLocation] x y
    foreach {part pins} [list free $free gated $gates] {
        set buffer [new_buffer sg13g2_buf_16 clock_tap_${branch}_$part $x $y CLOCK]
        foreach pin $pins {
            $pin disconnect
            $pin connect [[$buffer findITerm X] getNet]
        }
        [$buffer findITerm A] connect $tap_net($branch)
        lappend sub_branches($branch) $buffer
        lappend tree_nets [[$buffer findITerm X] getNet]
        puts "$branch $part: [llength $pins] sinks"
    }
}
foreach branch $branches {
    if {[llength $sub_branches($branch)]} {
        set tree_nets [lsearch -all -inline -not -exact $tree_nets $tap_net($branch)]
    }
}

# REGISTER TREES
build_trees $tree_nets
report_cts

# The builder left a clock gate driving 16 leaf buffers (r25, 97 gates), over
# the kit's fanout limit of 8.
set split 0
foreach root [list $clock_net $pad_net(LCLK) $pad_net(SCK)] {
    incr split [limit_clock_fanout $root]
}
puts "clock nets split to 8 loads: $split"
set split 0
foreach root [list $clock_net $pad_net(LCLK) $pad_net(SCK)] {
    incr split [split_wide_leaves $root]
}
puts "leaf nets split by span: $split"

# BALANCE
# Sub-branches within a strip, then the branches, are balanced on their mean
# register arrival at slow. An early one gets buffers in front of its tap:
# one first to measure the step, then as many as the rest of the difference
# needs.
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc delay_input {inst count} {
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set buffer [new_buffer sg13g2_buf_8 clock_delay_[incr ::delay_count] $x $y CLOCK]
        set feed [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $feed
        $input connect [[$buffer findITerm X] getNet]
    }
}
set delay_count 0

proc balance {buffers} {
    set step 0.1
    foreach buffer $buffers {
        set before($buffer) [mean_below $buffer]
    }
    set target [tcl::mathfunc::max {*}[lmap buffer $buffers {set before($buffer)}]]
    set trial {}
    foreach buffer $buffers {
        if {$target - $before($buffer) > 0.6 * $step} {
            delay_input $buffer 1
            lappend trial $buffer
        }
    }
    if {![llength $trial]} {
        return
    }
    estimate_parasitics -placement
    foreach buffer $trial {
        set now [mean_below $buffer]
        set measured [expr {max($now - $before($buffer), 0.05)}]
        set count [expr {int(round(($target - $now) / $measured))}]
        puts [format "%s: %.3f ns early, %.3f ns a buffer, %d more" [$buffer getName] \
            [expr {$target - $before($buffer)}] $measured $count]
        if {$count > 0} {
            delay_input $buffer $count
        }
    }
    estimate_parasitics -placement
}

proc branch_arrivals {branch {gated ""}} {
    global tap_net
    set values {}
    foreach pin [clock_sinks $tap_net($branch) $gated] {
        if {[is_register [$pin getInst]]} {
            lappend values [arrival [pin_name $pin]]
        }
    }
    return $values
}

proc report_branches {title {channel stdout}} {
    global branches
    puts $channel $title
    puts $channel [format "%-14s %-6s %7s %8s %8s %8s" branch sinks count "min ns" "mean ns" "max ns"]
    foreach branch $branches {
        foreach {group gated} {all "" free 0 gated 1} {
            set values [branch_arrivals $branch $gated]
            if {![llength $values]} {
                continue
            }
            puts $channel [format "%-14s %-6s %7d %8.3f %8.3f %8.3f" $branch $group [llength $values] \
                [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
        }
    }
}

report_branches "branches before balance (slow)"
foreach branch $branches {
    if {[llength $sub_branches($branch)]} {
        balance $sub_branches($branch)
    }
}
balance [lmap branch $branches {set tap($branch)}]
report_branches "branches after balance (slow)"

# SRAM CLOCKS
# Each macro is hung on the register tree above the leaves of its own input
# and capture registers, at the deepest tree net that is at least 1.2 ns
# ahead of the earliest of those registers and has room for one more load.
# A buffer beside the pin takes about 0.2 ns of that, which leaves the macro
# about 1 ns early at slow, as its input hold times need.
set leaf_master [$db findMaster sg13g2_buf_8]
set advance 1.2

set index 0
foreach pin $macro_pins {
    set macro [$pin getInst]
    set registers [macro_registers $macro]
    if {[llength $registers] == 0} {
        error "[$macro getName] has no input or capture registers"
    }

    # The earliest register leaf sets the target.
    set earliest ""
    foreach register $registers {
        set time [arrival [$register getName]/CLK]
        if {$earliest eq "" || $time < $earliest} {
            set earliest $time
            set first $register
        }
    }

    set sram_tap [tap_above [$first findITerm CLK] [expr {$earliest - $advance}]]
    if {$sram_tap eq ""} {
        set sram_tap $clock_net
    }

    # The feed buffer stands beside the tap net's driver and drives the
    # long wire to the leaf. In r43 the leaves hung straight on the delay
    # chains of channel B, and their wires slowed the chain's buffers from
    # 0.1 ns to 0.3 and 0.5 ns (slew 0.43 ns): bank 6's capture registers,
    # below that chain, came 1.1 ns after their branch's mean, at 4.31 ns.
    set feed [odb::dbInst_create $block $leaf_master sram_clock_feed_$index]
    place_beside_driver $feed $sram_tap
    [$feed findITerm A] connect $sram_tap
    set feed_net [odb::dbNet_create $block sram_clock_feed_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm X] connect $feed_net

    set leaf [odb::dbInst_create $block $leaf_master sram_clock_leaf_$index]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$macro getBBox]
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
        set y [expr {[$macro_box yMin] - 10 * $dbu}]
    } else {
        set y [expr {[$macro_box yMax] + 5 * $dbu}]
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $feed_net
    set leaf_net [odb::dbNet_create $block sram_clock_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    $pin connect $leaf_net
    puts [format "%s: registers from %.3f ns, tapped on %s" [$macro getName] $earliest [$sram_tap getName]]
    set sram_registers($pin) $registers
    set sram_leaf($pin) $leaf
    set sram_feed($pin) $feed
    incr index
}

# SRAM LEAD CHECK
# The leaf's wire from a shared delay chain net can be long: bank 5 hung on
# channel B's chain from across the middle gap and led by 0.69 ns (r28). A
# macro that leads its earliest register by less than 1.0 ns at slow is moved
# up the tree by the shortfall. The check runs again after timing repair:
# in r34 the balance and repair that followed it left bank 5 only 0.738 ns
# ahead of a register that had not been its earliest when it was hung.
# The check times the slow corner. On r39's routed wires the corner-turn
# macro led by 0.805 ns at slow and 0.318 ns at fast (limits 0.8 and 0.35),
# a ratio of 0.395: a least lead of 1.1 ns at slow leaves about 0.43 ns at
# fast, where 1.0 ns left 0.395.
set least_lead 1.1
proc lead_srams {} {
    global macro_pins sram_feed sram_registers least_lead
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set moved 0
        foreach pin $macro_pins {
            set leaf_input [$sram_feed($pin) findITerm A]
            set earliest [tcl::mathfunc::min {*}[lmap register $sram_registers($pin) {arrival [$register getName]/CLK}]]
            set lead [expr {$earliest - [arrival [pin_name $pin]]}]
            if {$lead >= $least_lead} {
                continue
            }
            set time [expr {[arrival [pin_name $leaf_input]] - ($least_lead - $lead)}]
            set higher [tap_above $leaf_input $time]
            if {$higher eq ""} {
                puts [format "%s: leads by %.3f ns, no earlier tap" [[$pin getInst] getName] $lead]
                continue
            }
            $leaf_input disconnect
            $leaf_input connect $higher
            place_beside_driver $sram_feed($pin) $higher
            puts [format "%s: leads by %.3f ns, tapped on %s" [[$pin getInst] getName] $lead [$higher getName]]
            incr moved
        }
        if {!$moved} {
            return
        }
    }
}
lead_srams
global_connect
detailed_placement -max_displacement $max_displacement
check_placement

# SYSTEM BUS CLOCK
# The system bus is timed against SCLKO, which leaves through its own pad.
# On the stock tree its registers were clocked 1.6 ns after SCLKO at slow and
# 0.1 ns before it at fast (r18), which no fixed delay can serve at both
# corners. The 37 registers stand at their pads along the east edge (flow/
# stitch.tcl), so they and the SCLKO pad get one branch: a binary tree along
# the edge, each buffer midway between its two halves, tapped on the east
# branch early enough that the registers stay near the tree's mean.
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set bus_sinks {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_output_stage\.(sd|sgrp|sval)_q} [$inst getName]] && [is_register $inst]} {
        lappend bus_sinks [$inst findITerm CLK]
    }
}
if {[llength $bus_sinks] != 37} {
    error "found [llength $bus_sinks] system bus registers, not 37"
}

set register_mean [mean [lmap pin [all_registers -clock CLK -clock_pins] {get_property $pin arrival_max_rise}]]
# The branch's own delay at slow, root buffer to register pin.
set branch_delay 1.0
set bus_tap [tap_above [lindex $bus_sinks 0] [expr {$register_mean - $branch_delay}]]
if {$bus_tap eq ""} {
    error "no tap found for the system bus clock"
}

lappend bus_sinks $sclko_pin
foreach pin $bus_sinks {
    $pin disconnect
}

proc by_height {a b} {
    return [expr {[lindex [pin_centre $a] 1] - [lindex [pin_centre $b] 1]}]
}

# Returns the buffer that drives the given pins, and its location.
proc bus_branch {pins} {
    global block bus_master bus_buffers
    if {[llength $pins] <= 6} {
        set x 0
        set y 0
        foreach pin $pins {
            lassign [pin_centre $pin] px py
            incr x $px
            incr y $py
        }
        set loads $pins
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
    } else {
        set sorted [lsort -command by_height $pins]
        set half [expr {[llength $sorted] / 2}]
        lassign [bus_branch [lrange $sorted 0 [expr {$half - 1}]]] low low_x low_y
        lassign [bus_branch [lrange $sorted $half end]] high high_x high_y
        set loads [list [$low findITerm A] [$high findITerm A]]
        set x [expr {($low_x + $high_x) / 2}]
        set y [expr {($low_y + $high_y) / 2}]
    }
    set index [llength $bus_buffers]
    set buffer [odb::dbInst_create $block $bus_master system_bus_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block system_bus_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach load $loads {
        $load connect $net
    }
    lappend bus_buffers $buffer
    return [list $buffer $x $y]
}

set bus_master [$db findMaster sg13g2_buf_16]
set bus_buffers {}
set bus_root [lindex [bus_branch $bus_sinks] 0]
[$bus_root findITerm A] connect $bus_tap
puts [format "system bus clock: %d buffers for %d pins, tapped on %s, register mean %.3f ns" \
    [llength $bus_buffers] [llength $bus_sinks] [$bus_tap getName] $register_mean]

# INPUT REGISTER BRANCHES
# The LCLK pad buffer is the builder's root for all 1,089 LCLK sinks and ended
# 1.7 mm up the west edge (r30), so a branch hung from it reached the LD
# registers 1.9 ns after the pad at slow. The branches therefore start from
# a root buffer of their own beside the pad, which the builder never sees.
foreach clock {LCLK SCK} {
    set root_net [[$input_root($clock) findITerm X] getNet]
    drive_pins $root_net $input_pins($clock) sg13g2_buf_16 [string tolower $clock]_input_clock CLOCK 1
}

# Taps added above can take a net past 8 loads.
set split 0
set clock_roots [list $clock_net $pad_net(LCLK) $pad_net(SCK) \
    [[$input_root(LCLK) findITerm X] getNet] [[$input_root(SCK) findITerm X] getNet]]
foreach root $clock_roots {
    incr split [limit_clock_fanout $root]
}
puts "clock nets split to 8 loads after the taps: $split"
set split 0
foreach root $clock_roots {
    incr split [split_wide_leaves $root]
}
puts "leaf nets split by span after the taps: $split"

# RESET TREES
# The reset nets of u_reset_ctrl, and the sequencer's own, reach up to 5,400
# RESET_B pins each through the fanout buffers of placement, which differ in
# depth from pin to pin. They are taken out, and every net gets a tree of the
# same depth to all its loads, with one buffer beside the driver.
proc reset_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set reset_roots {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set root [reset_root [$pin getNet]]
    set driver [driver_of $root]
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {[[[$driver getInst] getMaster] isPad] == 0 && $root ni $reset_roots} {
        lappend reset_roots $root
    }
}

foreach root $reset_roots {
    set leaves {}
    set buffers {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [loads_of $net] {
            set inst [$load getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend leaves $load
            }
        }
    }
    if {[llength $leaves] <= $fanout_limit} {
        continue
    }
    foreach leaf $leaves {
        $leaf disconnect
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    set name [[[driver_of $root] getInst] getName]
    drive_pins $root $leaves sg13g2_buf_8 reset_buffer SIGNAL 1
    puts [format "reset tree: %s drives %d loads, %d fanout buffers replaced" $name [llength $leaves] \
        [llength $buffers]]
}

global_connect
detailed_placement -max_displacement $max_displacement
check_placement

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so that the clocks are
# propagated before timing is repaired.
read_constraints 1
set_propagated_clock [all_clocks]

# The scan enable is left free here, unlike in either mode, so that hold is
# repaired on the shift paths too. The shift clocks are slower, and hold does
# not depend on the period.
unset_case_analysis [get_ports SCAN_EN]

# With both corners loaded, SCLKO's latency mixes them, so that the system
# bus is timed against a strobe of the other corner: SD[0] read -1.21 ns of
# setup here and +0.51 ns with the slow corner alone. Its output paths are
# built by hand around the delay cells, so repair leaves them alone, and
# sign-off times them one corner at a time.
set_false_path -to [get_ports {SD[*] SGRP[*] SVAL}]

estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

report_clock_skew > $reports/clock_skew.txt
report_worst_slack -max > $reports/before_repair.txt
report_worst_slack -min >> $reports/before_repair.txt
report_tns >> $reports/before_repair.txt
puts [exec cat $reports/before_repair.txt]

# TIMING REPAIR
# Slew, capacitance and fanout first, then setup in two rounds, as at
# placement, then hold at both corners. A hold margin of 0.1 ns at this
# stage still left -0.37 ns at global route (r25), so 0.15 ns is kept.
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 70
repair_timing -setup -sequence sizeup,swap,buffer -repair_tns 0 -skip_last_gasp -max_utilization 70
repair_timing -setup -repair_tns 0 -max_utilization 70
repair_timing -hold -hold_margin 0.15 -max_utilization 70 -max_buffer_percent 20
source $::env(FLOW_DIR)/shift_hold.tcl
lead_srams
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/worst_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/worst_hold.txt
report_worst_slack -max > $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_tns >> $reports/summary.txt
report_design_area >> $reports/summary.txt
puts [exec cat $reports/summary.txt]

# Insertion per branch, port register spread, clock fanout and clock slew.
set channel [open $reports/clock_tree.txt w]
proc spread {title pins} {
    global channel
    set values [lmap pin $pins {arrival [pin_name $pin]}]
    puts $channel [format "%-28s %5d pins, %.3f to %.3f ns, spread %.3f ns" $title [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
report_branches "CLK branches at slow, registers only" $channel
spread "system bus registers" [lrange $bus_sinks 0 end-1]
spread "LCLK input registers" $input_pins(LCLK)
spread "SCK input registers" $input_pins(SCK)
spread "SRAM clock pins" $macro_pins
set most_loads 0
set clock_pins {}
foreach root $clock_roots {
    foreach net [clock_nets $root] {
        set most_loads [expr {max($most_loads, [llength [loads_of $net]])}]
    }
    set clock_pins [concat $clock_pins [clock_sinks $root]]
}
puts $channel "largest clock net fanout: $most_loads"
set slews [lmap pin $clock_pins {get_property [sta::find_pin [pin_name $pin]] slew_max}]
puts $channel [format "largest clock pin slew at slow: %.0f ps" [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
close $channel
puts [exec cat $reports/clock_tree.txt]

global_connect
write_db $build/cts/cts.odb
