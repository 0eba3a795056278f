source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/rename_clashes.tcl

read_libraries
read_db $build/route/eco.odb

rename_clashing_cells
set block [ord::get_db_block]

# PAD RING SUPPLIES
# connect_by_abutment puts the pad ring's four rails on nets of their own,
# named after a corner cell. The vdd and vss rails are the core supply, which
# the pad straps of pdn.tcl join to the core ring, and iovdd and iovss are the
# pad supply: each supply pin of the pad row is moved to VDD, VSS, IOVDD or
# IOVSS, and the emptied ring nets are removed, so that the supply pads feed
# nets of the same names as the sign-off's power sources.
set ring_nets {vdd VDD vss VSS iovdd IOVDD iovss IOVSS}
set moved 0
foreach inst [$block getInsts] {
    if {![string match {sg13g2_IOPad*} [[$inst getMaster] getName]] &&
        ![string match {sg13g2_Corner*} [[$inst getMaster] getName]] &&
        ![string match {sg13g2_Filler*} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $ring_nets $pin]} {
            continue
        }
        set net [$block findNet [dict get $ring_nets $pin]]
        if {$net eq "NULL"} {
            error "no supply net [dict get $ring_nets $pin] for $pin of [$inst getName]"
        }
        $iterm connect $net
        incr moved
    }
}
foreach net [$block getNets] {
    if {[string match {*_RING} [$net getName]]} {
        if {[llength [$net getITerms]] != 0} {
            error "ring net [$net getName] still has pins"
        }
        odb::dbNet_destroy $net
    }
}
puts "pad ring supply pins moved: $moved"

# DATABASE, NETLIST AND LEF
# Parasitics are extracted for each corner by flow/views.tcl.
set final $build/final
file mkdir $final
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/$top.v
write_abstract_lef -bloat_occupied_layers $final/$top.lef
