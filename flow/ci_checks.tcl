source $::env(FLOW_DIR)/settings.tcl

read_libraries
read_db $::env(FLOW_CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# CONSTRAINTS
# Every STA warning that a name was not found counts as a constraint that
# matches nothing.
sta::redirect_string_begin
read_constraints
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
    if {[string match -nocase "*not found*" $line]} {
        fail "constraint matches nothing: $line"
    }
}

# UNCONSTRAINED ENDPOINTS
# SCLKO carries the generated clock that the system bus is timed against.
# OpenSTA lists a clock's own output port as an endpoint without a check, so
# that one port is allowed.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [sta::redirect_string_end]
set listing 0
foreach line [split $endpoint_log \n] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
        continue
    }
    if {$listing && [regexp {^\s+(\S+)} $line -> endpoint]} {
        if {$endpoint ne "SCLKO"} {
            fail "unconstrained endpoint $endpoint"
        }
        continue
    }
    set listing 0
}

sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set clock_log [sta::redirect_string_end]
foreach line [split $clock_log \n] {
    if {[regexp {^Warning} $line]} {
        fail "timing setup: $line"
    }
}

# MACROS
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[string match *u_corner_turn.* $name]} {
        set orients {R90 MYR90}
    } else {
        set orients {R0 MX}
    }
    if {[$inst getOrient] ni $orients} {
        fail "macro $name is [$inst getOrient]; the floorplan uses [join $orients { and }] only"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 != 0 || $y % 5 != 0} {
        fail "macro $name at ($x, $y) is off the 0.005 um manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macro_boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] \
            && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            fail "macro $name overlaps $other_name"
        }
    }
    lappend macro_boxes [list $name $box]
}
if {[llength $macro_boxes] != 10} {
    fail "found [llength $macro_boxes] macros, not 10"
}

# SUPPLIES
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {![$net isSpecial]} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on signal net [$net getName]"
        }
    }
}
puts "supply pins checked: $supply_pins"

# Every VDD and VSS pad must reach the core ring through a strap of its net.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net_name VDD
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set net_name VSS
    } else {
        continue
    }
    set pad_box [$inst getBBox]
    set strapped 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            if {[$wire xMin] < [$pad_box xMax] && [$wire xMax] > [$pad_box xMin] \
                && [$wire yMin] < [$pad_box yMax] && [$wire yMax] > [$pad_box yMin]} {
                set strapped 1
                break
            }
        }
        if {$strapped} {
            break
        }
    }
    if {!$strapped} {
        fail "supply pad [$inst getName] has no $net_name strap"
    }
}

# With FLOW_GRID_CELLS at 0 the grid is checked as a floorplan, every shape
# connected and cells aside. That takes 45 s against 3.5 minutes with every
# cell's rails, and the cells are covered above by their supply pins and by
# legal placement on the follow-pin rows.
set grid_mode {}
if {![string is true -strict $::env(FLOW_GRID_CELLS)]} {
    set grid_mode -floorplanning
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -dont_require_terminals {*}$grid_mode} message]} {
        fail "power grid $net_name: $message"
    }
}

if {$failures} {
    puts "ci checks: $failures failed"
    exit 1
}
puts "ci checks: all passed"
