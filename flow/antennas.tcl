source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/port_pins.tcl
source $::env(FLOW_DIR)/antenna_rounds.tcl

read_libraries
read_db $build/route/routed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build/route
set violations_file $reports/iterations.txt
if {![file exists $violations_file] || ![regexp -line {^final (\d+)$} [exec cat $violations_file] -> violations]} {
    error "no final violation count in $violations_file"
}

# ANTENNA REPAIR
lassign [repair_antenna_rounds $reports $violations] rounds antenna_nets violations fanout

set summary [open $reports/antennas.txt w]
puts $summary "rounds $rounds"
puts $summary "antenna_nets $antenna_nets"
puts $summary "final $violations"
puts $summary "fanout_over $fanout"
close $summary

write_db $build/route/antennas.odb
