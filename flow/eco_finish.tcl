source $::env(FLOW_DIR)/eco_session.tcl

# The ECO's second session: antenna repair on the ECO's route, fillers, and
# the guard that takes the result or hands on the antenna stage's database.
set reports $build/eco
eco_open $reports/routed.odb
set block [ord::get_db_block]
set_parasitics
set summary $reports/routed.txt
if {![file exists $summary] || ![regexp -line {^final (\d+)$} [exec cat $summary] -> violations]} {
    error "eco: no final violation count in $summary"
}

# ANTENNAS
# Rerouted nets broke the ratio again: 59 nets after the ECO's route on r30.
lassign [repair_antenna_rounds $reports $violations] rounds antenna_nets violations fanout
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $reports/antenna.txt

# The ECO's database is a candidate until the guard below has read it.
set candidate $reports/candidate.odb
write_db $candidate

# REPORTS
read_extraction $candidate $reports/after.spef
report_eco $reports/after.txt

# GUARD
# The ECO must not hand on a database that times worse than the one it read.
# In r39 the ECO's route sent rerouted nets up to 1.2 mm round, and setup
# went from -2.75 ns to -14.44 ns; in r40, -5.01 ns. A worse candidate is
# rejected: the stage then hands on the antenna stage's database unchanged,
# and says so in eco/verdict.txt and the log. The candidate stays in
# eco/candidate.odb for reading. A slack that cannot be read stops the stage.
proc worst_setup {file} {
    if {![regexp -line {^worst slack max (\S+)$} [exec cat $file] -> slack] || ![string is double -strict $slack]} {
        error "eco: no setup slack in $file"
    }
    return $slack
}
set setup_before [worst_setup $reports/before.txt]
set setup_after [worst_setup $reports/after.txt]
if {$setup_after < $setup_before - 0.05} {
    set verdict "rejected: setup after the ECO's route $setup_after ns, before it $setup_before ns; eco.odb is the antenna stage's database"
    file copy -force $build/route/antennas.odb $build/route/eco.odb
} else {
    set verdict "accepted: setup after the ECO's route $setup_after ns, before it $setup_before ns"
    file copy -force $candidate $build/route/eco.odb
}
set channel [open $reports/verdict.txt w]
puts $channel $verdict
close $channel
puts "eco: $verdict"

