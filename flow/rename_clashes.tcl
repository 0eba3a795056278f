# NAME CLASHES
# A cell that has the name of a net makes the netlist unreadable to Yosys,
# and the SPEF of such a net unreadable to OpenSTA: it takes the net's
# internal node clock_split_202:77 for pin 77 of the cell clock_split_202
# (STA-1652, r39's ECO: the tree's clock_split and reset_buffer nets lost
# their parasitics). The clock tree of run r21 named the system bus buffers
# like the nets that they drive. Each such cell gets the suffix _cell.
proc rename_clashing_cells {} {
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
}
