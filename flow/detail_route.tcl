source $::env(FLOW_DIR)/settings.tcl

read_libraries
read_db $build/route/global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# Signals stay on Metal2 to Metal5. The guides come from the database.
# The route stops after its first round, converged or not, so that the chip
# reaches its GDS and sign-off with the remaining violations listed. On the
# global route of r21 the first round took about 50 minutes on 12 threads and
# each later round 33 to 49; two rounds left 73,644 violations, so the route
# is far from converging on this floorplan whatever the number of rounds.
set reports $build/route
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 1 -verbose 1
check_antennas -report_file $reports/antenna_detail.txt

write_db $build/route/routed.odb
