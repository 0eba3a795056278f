source $::env(FLOW_DIR)/settings.tcl

# SRAM LEAD ON GLOBAL ROUTES
# The tree stage hangs each SRAM 1.1 ns ahead of its earliest input or
# capture register on the placement estimate. On r44's extraction bank 5
# led by only 0.824 ns at slow and 0.308 ns at fast (plan 0.35 ns), while a
# global route of the global repair's kind read 0.878 ns at slow (r46): the
# lead on global routes carries to the extraction, where the tree's absolute
# arrivals do not (runs/r46_clock_balance_probe.rst). So this stage routes
# the global route stage's database as the global repair does, and hangs
# every SRAM that leads by less than 1.3 ns at slow higher up the tree
# (flow/clock_walk.tcl). 1.3 ns, not the tree stage's 1.1: in r48 the lead
# that this stage read on its routes fell by up to 0.27 ns by the final
# extraction (bank 1: 1.238 ns here, 0.974 ns at slow and 0.344 ns at fast
# there, against 0.35 ns asked at fast), so the stage asks that much more. It runs in a session of its own because repair
# after netlist changes on global route parasitics in one session stopped
# with EST-0104 (r46, r48); the global repair routes the result again.
set reroute_db $build/route/global.odb
source $::env(FLOW_DIR)/reroute.tcl
report_step "routed again"

source $::env(FLOW_DIR)/clock_walk.tcl
set channel [open $reports/sram_lead.txt w]
puts $channel "SRAM lead at slow on the global routes, 1.3 ns asked"
lead_sram_feeds 1.3 $channel
close $channel
puts [exec cat $reports/sram_lead.txt]

global_connect
detailed_placement -max_displacement $max_displacement
check_placement
write_db $build/route/leads.odb
