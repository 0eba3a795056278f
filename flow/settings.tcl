set top keatite_vcat
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner slow_1p08V_125C

# LIBRARIES
proc read_libraries {} {
    global kit macros corner
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}.lib
    }
}

# From the clock tree on, hold is repaired at the fast corner as well.
proc read_corner_libraries {} {
    global kit macros flow_corners
    define_corners slow fast
    set flow_corners {slow fast}
    foreach {corner cells pads memories} {
        slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
        fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
    } {
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cells}.lib
        read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_${pads}.lib
        foreach macro $macros {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_${memories}.lib
        }
    }
}

proc read_physical {} {
    global kit macros
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Cells kept out of repair: the clock gates and the bus holder, which only the
# RTL places, the set-reset scan flop, and the kit's excluded dfrbp_2.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_sdfbbp_1 sg13g2_dfrbp_2}

# LEGALIZATION
# Nothing may stay in the blocked bands across the bank array, and a cell that
# repair puts there is up to 850 um from the nearest row outside. The
# legalizer's default reach (500 sites, 100 rows) left 61 such cells unplaced.
set max_displacement {1000 1000}

# PARASITICS
# Metal2 to Metal5 and their vias take the values fitted to the extraction
# of a routed run (flow/layer_rc.tcl, written by scripts/rc_fit.py), each
# corner with the capacitance scale that sign-off applies to the nominal
# rules. With the kit's values for the router's estimate, r39's global route
# read -0.86 ns and TNS -90.55 ns where its extraction read -2.75 ns and
# -1,909 ns; the fitted values read -2.79 ns and -2,261 ns on the same global
# route. The kit's values put Metal5 at 0.086 fF/um (extraction 0.185) and a
# via at 2 ohm (extraction 20). Metal1 and the top metals carry no signal
# route and keep the kit's values. A session that reads one corner takes
# that corner's values: flow_rc_corner, slow unless a script that reads the
# fast Liberty alone sets it.
source $::env(FLOW_DIR)/layer_rc.tcl
set flow_corners {}
set flow_rc_corner slow
proc set_parasitics {} {
    global layer_rc_fit flow_corners flow_rc_corner
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    if {$flow_corners eq {}} {
        set targets [list $flow_rc_corner {}]
    } else {
        set targets {}
        foreach corner $flow_corners {
            lappend targets $corner [list -corner $corner]
        }
    }
    foreach {corner option} $targets {
        if {![dict exists $layer_rc_fit $corner]} {
            error "set_parasitics: no fitted values for corner $corner in layer_rc.tcl"
        }
        dict for {layer values} [dict get $layer_rc_fit $corner] {
            if {[string match Via* $layer]} {
                set_layer_rc {*}$option -via $layer -resistance [lindex $values 0]
            } else {
                set_layer_rc {*}$option -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
            }
        }
        set_wire_rc {*}$option -signal -layers {Metal2 Metal3}
        set_wire_rc {*}$option -clock -layers {Metal4 Metal5}
    }
}

# ROUTING LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# TIMING
# The SDC carries the clocks, budgets and OCV derates. The flow runs before the
# clock tree, so clock_tree_built is 0 and the clocks stay ideal. Once the
# tree is built the SDC is read again with clock_tree_built at 1.
proc read_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_sdc $::env(FLOW_SDC)
    if {$tree_built} {
        return
    }

    # Before the tree SCLKO is an ideal clock, which leaves out its own pad.
    # The flow gives it the delay of a system bus pad, the same cell into the
    # same load, as source latency, so that the bus is timed as it will be
    # once the clocks are propagated.
    set edge [get_timing_edges -from [get_pins pad_SD_0/c2p] -to [get_pins pad_SD_0/pad]]
    set pad_delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    set_clock_latency -source $pad_delay [get_clocks SCLKO]
}
