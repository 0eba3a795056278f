# CORNER PARASITICS
# The kit's OpenRCX rule file is nominal only. Sign-off times the slow corner
# with its capacitance times 1.12 and the fast corner times 0.88, and the flow
# does the same: a corner's SPEF is the nominal extraction with its
# capacitance unit scaled in the header. On r38's route the nominal file left
# the flow's slow figures optimistic against sign-off's.
array set cap_scale {slow 1.12 typ 1 fast 0.88}

proc write_corner_spef {nominal corner scaled} {
    global cap_scale
    if {![info exists cap_scale($corner)]} {
        error "spef: no capacitance scale for corner $corner"
    }
    set scale $cap_scale($corner)
    set in [open $nominal r]
    set out [open $scaled w]
    set changed 0
    # The unit stands in the header, within its first lines.
    for {set n 0} {$n < 40 && [gets $in line] >= 0} {incr n} {
        if {[regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $scale PF"
            incr changed
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {$changed != 1} {
        file delete $scaled
        error "spef: no '*C_UNIT 1 PF' line in the header of $nominal"
    }
}
