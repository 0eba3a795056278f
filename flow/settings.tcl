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
    global kit macros
    define_corners slow fast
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
# Layer values are the kit's fit for the router's estimate.
proc set_parasitics {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1 -resistance 2.0E-3
    set_layer_rc -via Via2 -resistance 2.0E-3
    set_layer_rc -via Via3 -resistance 2.0E-3
    set_layer_rc -via Via4 -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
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
