source $::env(FLOW_DIR)/settings.tcl

read_db $build/scan/scan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring fills the 35 um between the pad row and the core and is strapped
# to the VDD and VSS pads. Stripes are on the two thick top metals only, a
# pair every 200 um, so that every bank is crossed by three TopMetal1 pairs and
# Metal2 to Metal5 stay free for signals apart from the via stacks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 3.0 -core_offsets 3.0 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 10.0 -pitch 200.0 -offset 50.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 200.0 -offset 50.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRIDS
# The bank SRAMs' supply pins run upright on Metal4. Metal5 stripes cross them
# and are joined to the TopMetal1 stripes above. Signals may cross the banks
# on Metal5 between the stripes, which the channels need.
set bank_macro RM_IHPSG13_1P_2048x64_c2_bm_bist
define_pdn_grid -name $bank_macro -macro -cells $bank_macro -halo {2 2} -grid_over_boundary \
    -obstructions {Metal1 Metal2 Metal3 Metal4}
add_pdn_stripe -grid $bank_macro -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid $bank_macro -layers {Metal4 Metal5}
add_pdn_connect -grid $bank_macro -layers {Metal5 TopMetal1}

# The corner-turn SRAMs stand turned, so their Metal4 supply pins run east to
# west and need Metal5 stripes running north to south. pdngen takes a
# stripe's direction from its layer when the stripe is defined, so Metal5 is
# declared vertical for this one definition and set back at once. The
# stripes reach the TopMetal2 stripes that cross the macros, and TopMetal1
# where a stripe of the same net runs above.
set turn_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
define_pdn_grid -name $turn_macro -macro -cells $turn_macro -halo {2 2} -grid_over_boundary \
    -obstructions {Metal1 Metal2 Metal3 Metal4}
$metal5 setDirection VERTICAL
add_pdn_stripe -grid $turn_macro -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
$metal5 setDirection HORIZONTAL
add_pdn_connect -grid $turn_macro -layers {Metal4 Metal5}
add_pdn_connect -grid $turn_macro -layers {Metal5 TopMetal1}
add_pdn_connect -grid $turn_macro -layers {Metal5 TopMetal2}

pdngen

# PAD STRAPS
# The kit's pads carry VDD and VSS rails on TopMetal1 at 140 to 158 um and
# 160 to 178 um in from their outer edge, and pdngen's -connect_to_pads finds
# no pin there that faces the core. Each VDD and VSS pad is therefore joined
# to its ring by a 20 um strap drawn here, across its own span of the rails.
# Straps cross from the rail to the ring on whichever top metal does not
# touch the other net on the way: the outer ring's net on TopMetal2, the inner
# ring's net on TopMetal2 beside the pad row's vertical ring segments and on
# TopMetal1 under the horizontal ones.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set top_metal(1) [$tech findLayer TopMetal1]
set top_metal(2) [$tech findLayer TopMetal2]
set pad_edge [expr {180 * $dbu}]
set pad_row [expr {140 * $dbu}]
set rail(VDD) [list [expr {$pad_row + 140 * $dbu}] [expr {$pad_row + 158 * $dbu}]]
set rail(VSS) [list [expr {$pad_row + 160 * $dbu}] [expr {$pad_row + 178 * $dbu}]]
set strap_width [expr {20 * $dbu}]
set clearance [expr {3 * $dbu}]

# Distance of a box from the die edge of a side, as {near far}.
proc span_from_edge {side box} {
    global die
    switch $side {
        west {return [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box xMax] - [$die xMin]}]]}
        east {return [list [expr {[$die xMax] - [$box xMax]}] [expr {[$die xMax] - [$box xMin]}]]}
        south {return [list [expr {[$box yMin] - [$die yMin]}] [expr {[$box yMax] - [$die yMin]}]]}
        north {return [list [expr {[$die yMax] - [$box yMax]}] [expr {[$die yMax] - [$box yMin]}]]}
    }
}

# A rectangle given by its span from the die edge and its span along the row.
proc side_rect {side near far low high} {
    global die
    switch $side {
        west {return [list [expr {[$die xMin] + $near}] $low [expr {[$die xMin] + $far}] $high]}
        east {return [list [expr {[$die xMax] - $far}] $low [expr {[$die xMax] - $near}] $high]}
        south {return [list $low [expr {[$die yMin] + $near}] $high [expr {[$die yMin] + $far}]]}
        north {return [list $low [expr {[$die yMax] - $far}] $high [expr {[$die yMax] - $near}]]}
    }
}

proc rects_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# Shapes of one layer on nets other than the strap's, bloated by the clearance.
proc foreign_shapes {net_name layer} {
    global block clearance
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getName] eq $net_name} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend shapes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
                }
            }
        }
    }
    return $shapes
}

# TopVia2 cuts of the grid's own via arrays, bloated by the cut space.
set cut_layer [$tech findLayer TopVia2]
set cut_size [expr {round(0.9 * $dbu)}]
set cut_space [expr {round(1.06 * $dbu)}]
set cut_pitch [expr {round(2.0 * $dbu)}]
set cut_enclosure [expr {round(0.5 * $dbu)}]
set grid_cuts {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            foreach via_box [$via getBoxes] {
                if {[$via_box getTechLayer] eq $cut_layer} {
                    lappend grid_cuts [list [expr {[$box xMin] - $cut_space}] [expr {[$box yMin] - $cut_space}] \
                        [expr {[$box xMax] + $cut_space}] [expr {[$box yMax] + $cut_space}]]
                    break
                }
            }
        }
    }
}

# Number of cuts at the array pitch that fit in a length.
proc cut_count {length} {
    global cut_size cut_pitch
    return [expr {$length < $cut_size ? 0 : ($length - $cut_size) / $cut_pitch + 1}]
}

# One TopVia2 array in a rectangle of both top metals, at the kit's cut width
# and a space of 1.1 um. The array is cut back along the row where the grid
# has TopVia2 arrays of its own, since two arrays closer than the cut space
# break TV2.b and overlapping cuts break TV2.a.
proc add_via_array {swire rect vertical_row} {
    global block tech grid_cuts cut_size cut_pitch cut_enclosure cut_layer top_metal
    lassign $rect x0 y0 x1 y1
    set x0 [expr {$x0 + $cut_enclosure}]
    set y0 [expr {$y0 + $cut_enclosure}]
    set x1 [expr {$x1 - $cut_enclosure}]
    set y1 [expr {$y1 - $cut_enclosure}]
    if {$vertical_row} {
        set low $y0
        set high $y1
    } else {
        set low $x0
        set high $x1
    }
    set pieces [list [list $low $high]]
    foreach cut $grid_cuts {
        lassign $cut cx0 cy0 cx1 cy1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            continue
        }
        if {$vertical_row} {
            set cut_low $cy0
            set cut_high $cy1
        } else {
            set cut_low $cx0
            set cut_high $cx1
        }
        set kept {}
        foreach piece $pieces {
            lassign $piece piece_low piece_high
            if {$cut_low > $piece_low} {
                lappend kept [list $piece_low [expr {min($piece_high, $cut_low)}]]
            }
            if {$cut_high < $piece_high} {
                lappend kept [list [expr {max($piece_low, $cut_high)}] $piece_high]
            }
        }
        set pieces $kept
    }
    set best {}
    foreach piece $pieces {
        if {$best eq "" || [lindex $piece 1] - [lindex $piece 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $piece
        }
    }
    if {$best eq ""} {
        return 0
    }
    if {$vertical_row} {
        lassign $best y0 y1
    } else {
        lassign $best x0 x1
    }
    # The centre is rounded down to the manufacturing grid, which the counts
    # allow for.
    set grid [expr {round([$tech getManufacturingGrid] * [$block getDefUnits] / [$tech getDbUnitsPerMicron])}]
    set columns [cut_count [expr {$x1 - $x0 - $grid}]]
    set rows [cut_count [expr {$y1 - $y0 - $grid}]]
    if {$columns == 0 || $rows == 0} {
        return 0
    }

    set name strap_via_${columns}x${rows}
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set params [odb::dbViaParams]
        $params setCutLayer $cut_layer
        $params setBottomLayer $top_metal(1)
        $params setTopLayer $top_metal(2)
        $params setXCutSize $cut_size
        $params setYCutSize $cut_size
        $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
        $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $params setXBottomEnclosure $cut_enclosure
        $params setYBottomEnclosure $cut_enclosure
        $params setXTopEnclosure $cut_enclosure
        $params setYTopEnclosure $cut_enclosure
        set via [odb::dbVia_create $block $name]
        $via setViaParams $params
    }

    set x [expr {(($x0 + $x1) / 2) / $grid * $grid}]
    set y [expr {(($y0 + $y1) / 2) / $grid * $grid}]
    odb::dbSBox_create $swire $via $x $y STRIPE
    return [expr {$columns * $rows}]
}

# Whether the pad's own pin of the net has TopMetal2 over the strap's end on
# the rail. Such a pad joins its rail to that TopMetal2 with TopVia2 cuts of
# its own, which a second array would crowd (TV2.b). The span along the row
# is taken both ways round, since the pad may be mirrored.
proc pad_joins_rail {inst net_name rail_span along_span} {
    global top_metal pad_row
    lassign $rail_span near far
    set near [expr {$near - $pad_row}]
    set far [expr {$far - $pad_row}]
    set width [[$inst getMaster] getWidth]
    lassign $along_span low high
    # The pad's supply pins join the pad ring's own nets (vdd_RING and the
    # like), not the core's VDD and VSS, so the pin is found by its name:
    # matched by net, no pad ever joined its rail, and the strap's cuts
    # fell among the pad's own TopVia2 cuts (TV2.b in the kit's deck on r52's
    # GDS, 119 markers at one pad).
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne [string tolower $net_name]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $top_metal(2) || [$shape yMin] >= $far || [$shape yMax] <= $near} {
                    continue
                }
                if {[$shape xMin] < $high && [$shape xMax] > $low
                    && [$shape xMin] < $width - $low && [$shape xMax] > $width - $high} {
                    return 1
                }
            }
        }
    }
    return 0
}

set straps 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd {set net_name VDD}
        sg13g2_IOPadVss {set net_name VSS}
        default {continue}
    }
    set net [$block findNet $net_name]
    set box [$inst getBBox]
    if {[$box xMin] == [$die xMin] + $pad_row} {
        set side west
    } elseif {[$box xMax] == [$die xMax] - $pad_row} {
        set side east
    } elseif {[$box yMin] == [$die yMin] + $pad_row} {
        set side south
    } else {
        set side north
    }
    set vertical_row [expr {$side in {west east}}]

    # The net's ring segment on this side and whether it is the outer one.
    set ring_span {}
    set outer 1
    foreach other_net {VDD VSS} {
        foreach swire [[$block findNet $other_net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
                    continue
                }
                if {$vertical_row != ([$shape getDY] > [$shape getDX])} {
                    continue
                }
                set span [span_from_edge $side $shape]
                if {[lindex $span 0] < $pad_row + $pad_edge || [lindex $span 1] > $pad_row + $pad_edge + 60 * $dbu} {
                    continue
                }
                if {$other_net eq $net_name} {
                    set ring_span $span
                    set ring_layer [$shape getTechLayer]
                } else {
                    set foreign_near [lindex $span 0]
                }
            }
        }
    }
    if {$ring_span eq ""} {
        error "no $net_name ring segment on the $side side"
    }
    if {$foreign_near < [lindex $ring_span 0]} {
        set outer 0
    }
    if {$outer || $vertical_row} {
        set layer $top_metal(2)
    } else {
        set layer $top_metal(1)
    }

    # Slide the strap along the pad until it clears the other net's shapes.
    set near [lindex $rail($net_name) 0]
    set far [lindex $ring_span 1]
    if {$vertical_row} {
        set low [$box yMin]
        set high [$box yMax]
    } else {
        set low [$box xMin]
        set high [$box xMax]
    }
    set foreign [foreign_shapes $net_name $layer]
    set placed ""
    for {set start [expr {$low + 5 * $dbu}]} {$start + $strap_width <= $high - 5 * $dbu} {incr start [expr {$dbu}]} {
        set rect [side_rect $side $near $far $start [expr {$start + $strap_width}]]
        set clear 1
        foreach shape $foreign {
            if {[rects_overlap $rect $shape]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set placed $rect
            break
        }
    }
    if {$placed eq ""} {
        error "no room for a $net_name strap at [$inst getName]"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer {*}$placed STRIPE
    lassign [side_rect $side {*}$rail($net_name) $start [expr {$start + $strap_width}]] x0 y0 x1 y1
    set rail_cuts 0
    set ring_cuts 0
    set along_span [list [expr {$start - $low}] [expr {$start + $strap_width - $low}]]
    if {$layer ne $top_metal(1) && ![pad_joins_rail $inst $net_name $rail($net_name) $along_span]} {
        set rail_cuts [add_via_array $swire [list $x0 $y0 $x1 $y1] $vertical_row]
    }
    if {$layer ne $ring_layer} {
        set ring_cuts [add_via_array $swire [side_rect $side {*}$ring_span $start [expr {$start + $strap_width}]] \
            $vertical_row]
        if {$ring_cuts == 0} {
            error "no room for TopVia2 cuts between the $net_name strap and ring at [$inst getName]"
        }
    }
    puts "pad strap [$inst getName]: $net_name on [$layer getName], $rail_cuts cuts at the rail, $ring_cuts at the ring"
    incr straps
}
puts "pad straps: $straps"

write_db $build/pdn/pdn.odb
