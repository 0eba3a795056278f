source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/port_pins.tcl

read_libraries
read_db $build/route/routed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build/route
set violations_file $reports/iterations.txt
if {![file exists $violations_file] || ![regexp -line {^final (\d+)$} [exec cat $violations_file] -> violations]} {
    error "no final violation count in $violations_file"
}

# ANTENNA REPAIR
# Diodes only, so that no routed wire changes layer. Each round takes the
# fill out for the diodes, puts it back, and routes again the nets that
# gained a diode.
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

set summary [open $reports/antennas.txt w]
puts $summary "rounds $rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "final $violations"
close $summary

write_db $build/route/antennas.odb
