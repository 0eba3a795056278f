# PORT NETS DURING AN INCREMENTAL ROUTE
# Each port's pin lies on its pad's bond pin (flow/floorplan.tcl), so the net
# between them needs no wire. Routed again on a routed database, the router
# drew a stub at the pad's outer edge on 16 such nets and stopped with
# DRT-0206 (run r30). These nets are held special while the router runs.
# Their global-route guides and any wire are removed first, since a special
# net with guides stopped it with DRT-0218.

proc hold_port_nets {} {
    set block [ord::get_db_block]
    set held {}
    set wired 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set pads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad"} {
                incr pads
            }
        }
        if {$pads != 1 || [llength [$net getITerms]] != 1} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wired
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        $net setSpecial
        lappend held $net
    }
    puts "port nets: [llength $held] held for the route, $wired of them had a wire"
    return $held
}

proc release_port_nets {held} {
    foreach net $held {
        $net clearSpecial
    }
    puts "port nets: [llength $held] released"
}
