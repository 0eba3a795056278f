# ANTENNA ROUNDS
# Diodes only, so that no routed wire changes layer. Each round takes the
# fill out for the diodes, puts it back, and routes again the nets that
# gained a diode. Returns the rounds, the nets still over the ratio and the
# router's count.
proc repair_antenna_rounds {reports violations} {
    set rounds 0
    set antenna_nets [check_antennas -report_file $reports/antenna_route_0.txt]
    while {$antenna_nets > 0 && $rounds < 3} {
        remove_fillers
        repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement
        incr rounds
        set port_nets [hold_port_nets]
        detailed_route -output_drc $reports/drc_antenna_$rounds.rpt -droute_end_iter 64 -verbose 1
        set violations [detailed_route_num_drvs]
        release_port_nets $port_nets
        puts "antenna round $rounds: $violations routing violations"
        set antenna_nets [check_antennas -report_file $reports/antenna_route_$rounds.txt]
    }
    puts "antennas: $antenna_nets nets over the ratio after $rounds rounds, $violations routing violations"
    return [list $rounds $antenna_nets $violations]
}
