source $::env(FLOW_DIR)/settings.tcl

read_libraries
read_db $build/route/eco.odb

# NAME CLASHES
# A cell that has the name of a net makes the netlist unreadable to Yosys.
# The clock tree of run r21 named the system bus buffers like the nets that
# they drive.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    set new_name ${name}_cell
    if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
        error "cannot rename $name: $new_name is taken"
    }
    $inst rename $new_name
    incr renamed
}
puts "cells renamed: $renamed"

# DATABASE AND NETLIST
# Written before extraction, which drops the router's patches.
set final $build/final
file mkdir $final
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/$top.v
write_abstract_lef -bloat_occupied_layers $final/$top.lef

# PARASITICS
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $final/$top.spef
