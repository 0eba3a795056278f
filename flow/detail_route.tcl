source $::env(FLOW_DIR)/settings.tcl

read_libraries
read_db $build/route/global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# Signals stay on Metal2 to Metal5. The guides come from the database.
set reports $build/route
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antenna_detail.txt

write_db $build/route/routed.odb
