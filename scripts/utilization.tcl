read_db $::env(FLOW_CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit $::env(FLOW_UTILIZATION_LIMIT)

proc microns2 {value} {
    global dbu
    return [expr {double($value) / $dbu / $dbu}]
}

# The row cut around each macro is read from the floorplan script, so that
# the figure follows the flow.
set handle [open flow/floorplan.tcl]
set text [read $handle]
close $handle
if {![regexp -line {^cut_rows -halo_width_x (\S+) -halo_width_y (\S+)} $text -> halo_x halo_y]} {
    puts "FAIL flow/floorplan.tcl has no cut_rows halo"
    exit 1
}

# CELLS AND MACROS
set cell_area 0
set macro_area 0
set cells 0
set macros 0
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isPad] || [string match sg13g2_IOPad* $name] || [regexp {^sg13g2_(fill|decap)} $name]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
        incr macros
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
            [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    } else {
        incr cell_area $area
        incr cells
        if {![$inst isPlaced]} {
            puts "FAIL [$inst getName] is not placed"
            exit 1
        }
    }
}
if {$cells == 0 || $macros == 0} {
    puts "FAIL found $cells standard cells and $macros macros"
    exit 1
}

# Hard placement blockages are the channel mouths' halos.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0.0 || [$blockage getMaxDensity] >= 100.0} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# FREE AREA
# Keep-outs overlap (a mouth halo touches a bank's row cut), so their union
# is taken on the grid of their edges, clipped to the core.
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max([$core xMin], min([$core xMax], $x0))}] [expr {max([$core xMin], min([$core xMax], $x1))}]
    lappend ys [expr {max([$core yMin], min([$core yMax], $y0))}] [expr {max([$core yMin], min([$core yMax], $y1))}]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set kept_out 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        foreach box $keepouts {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
                incr kept_out [expr {($x1 - $x0) * ($y1 - $y0)}]
                break
            }
        }
    }
}
set core_area [expr {[$core dx] * [$core dy]}]
set free_area [expr {$core_area - $kept_out}]

# REPORT
set density [expr {100.0 * $cell_area / $free_area}]
set overall [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "standard cells  %d, %.0f um2" $cells [microns2 $cell_area]]
puts [format "macros          %d, %.0f um2" $macros [microns2 $macro_area]]
puts [format "core            %.0f um2, of which %.0f um2 free of macros, halos and hard blockages" \
    [microns2 $core_area] [microns2 $free_area]]
puts [format "utilization     %.1f %% of the free area (limit %s %%)" $density $limit]
puts [format "cells and macros over the core %.1f %% (floorplan start 52 %%)" $overall]

if {$density > $limit} {
    puts [format "FAIL utilization %.1f %% is above the limit of %s %%" $density $limit]
    exit 1
}
puts "utilization: passed"
