read_db $::env(FLOW_CHECK_DB)

set block [ord::get_db_block]

# Returns a scan flop of the unit whose scan input comes straight from
# another scan flop's Q, as {flop predecessor}.
proc linked_flop {pattern} {
    global block
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm SCD] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
                return [list $inst [$iterm getInst]]
            }
        }
    }
    error "no stitched scan flop matches $pattern"
}

switch $::env(FLOW_SCAN_FAULT) {
    chain {
        # One flop takes its own Q as scan input, which cuts its chain in two.
        lassign [linked_flop *u_group_sequencer.*] flop previous
        set scan_input [$flop findITerm SCD]
        $scan_input disconnect
        $scan_input connect [[$flop findITerm Q] getNet]
        puts "cut before [$flop getName]"
    }
    domains {
        # A line-side link and a core link cross over, so that two chains each
        # hold LCLK and CLK flops.
        lassign [linked_flop *u_line_rx.u_fifo.*] line_flop line_previous
        lassign [linked_flop *u_group_sequencer.*] core_flop core_previous
        set line_input [$line_flop findITerm SCD]
        set core_input [$core_flop findITerm SCD]
        $line_input disconnect
        $core_input disconnect
        $line_input connect [[$core_previous findITerm Q] getNet]
        $core_input connect [[$line_previous findITerm Q] getNet]
        puts "crossed [$line_flop getName] and [$core_flop getName]"
    }
    default {
        error "FLOW_SCAN_FAULT is chain or domains"
    }
}

write_db $::env(FLOW_BAD_DB)
