source $::env(FLOW_DIR)/settings.tcl

read_libraries
read_db $build/route/repaired.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# The router's iterations are driven one at a time so that the count can be
# read between them. A route whose count has not fallen for three iterations
# is stopped there and written out with its violations, because each later
# iteration costs 20 minutes or more at this size. The rows are the router's
# default schedule (FlexDR strategy): worker size in gcells, offset, maze
# iterations, DRC, marker and fixed-shape costs, marker decay, rip-up mode
# (0 DRC, 1 all, 2 near DRC) and whether the guides are followed.
set reports $build/route
set schedule {
    {7  0  3    8    0    8 0.950 1 1}
    {7 -2  3    8    8    8 0.950 1 1}
    {7 -5  3    8    8    8 0.950 1 1}
    {7  0  8    8   32   16 0.950 0 0}
    {7 -1  8    8   32   16 0.950 0 0}
    {7 -2  8    8   32   16 0.950 0 0}
    {7 -3  8    8   32   16 0.950 0 0}
    {7 -4  8    8   32   16 0.950 0 0}
    {7 -5  8    8   32   16 0.950 0 0}
    {7 -6  8    8   32   16 0.950 0 0}
    {7  0  8   16   32   24 0.950 0 0}
    {7 -1  8   16   32   24 0.950 0 0}
    {7 -2  8   16   32   24 0.950 0 0}
    {7 -3  8   16   32   24 0.950 0 0}
    {7 -4  8   16   32   24 0.950 0 0}
    {7 -5  8   16   32   32 0.950 0 0}
    {7 -6  8   16   32   32 0.950 0 0}
    {7 -3  8    8   32   32 0.950 1 0}
    {7  0  8   32   32   32 0.950 0 0}
    {7 -1  8   32   32   32 0.950 0 0}
    {7 -2  8   32   32   80 0.950 0 0}
    {7 -3  8   32   32   80 0.950 0 0}
    {7 -4  8   32   32   80 0.950 0 0}
    {7 -5  8    8   32   80 0.950 2 0}
    {7 -6  8   32   32   80 0.950 0 0}
    {5 -2  8    8   32   80 0.950 1 0}
    {7  0  8   64   64   80 0.950 0 0}
    {7 -1  8   64   64   80 0.950 0 0}
    {7 -2  8   64   64   80 0.950 0 0}
    {7 -3  8   64   64   80 0.950 0 0}
    {7 -4  8    8   32  400 0.950 2 0}
    {7 -5  8   64   64  400 0.950 0 0}
    {7 -6  8   64   64  400 0.950 0 0}
    {3 -1  8    8   32  400 0.950 1 0}
    {7  0  8  128  128  400 0.950 0 0}
    {7 -1  8  128  128  400 0.950 0 0}
    {7 -2  8  128  128  400 0.950 0 0}
    {7 -3  8    8   32  400 0.950 2 0}
    {7 -4  8  128  128  400 0.950 0 0}
    {7 -5  8  128  128  400 0.950 0 0}
    {7 -6  8  128  128  800 0.990 0 0}
    {3 -2  8    8   32  800 0.990 1 0}
    {7  0 16  128  128  800 0.990 0 0}
    {7 -1 16  128  128  800 0.990 0 0}
    {7 -2 16    8   32  800 0.990 2 0}
    {7 -3 16  128  128  800 0.990 0 0}
    {7 -4 16  128  128  800 0.990 0 0}
    {7 -5 16  128  128  800 0.990 0 0}
    {7 -6 16  128  128  800 0.990 0 0}
    {3  0  8    8   32  800 0.990 1 0}
    {7  0 32  256  256  800 0.999 0 0}
    {7 -1 32    8   32  800 0.999 2 0}
    {7 -2 32  256  256  800 0.999 0 0}
    {7 -3 32  256  256  800 0.999 0 0}
    {7 -4 32  256  256  800 0.999 0 0}
    {7 -5 32  256  256  800 0.999 0 0}
    {7 -6 32  256  256  800 0.999 0 0}
    {3 -1  8    8   32  800 0.999 1 0}
    {7  0 64    8   32  800 0.999 2 0}
    {7 -1 64  512  512  800 0.999 0 0}
    {7 -2 64  512  512  800 0.999 0 0}
    {7 -3 64  512  512  800 0.999 0 0}
    {7 -4 64  512  512  800 0.999 0 0}
    {7 -5 64  512  512  800 0.999 0 0}
    {7 -6 64  512  512  800 0.999 0 0}
}
set stall_limit 3

detailed_route -output_drc $reports/drc.rpt -single_step_dr -verbose 1
set counts {}
set best -1
set stalled 0
set iteration 0
foreach step $schedule {
    drt::step_dr {*}$step
    set count [detailed_route_num_drvs]
    lappend counts $count
    puts "detailed route iteration $iteration: $count violations"
    if {$count == 0} {
        break
    }
    if {$best < 0 || $count < $best} {
        set best $count
        set stalled 0
    } elseif {[incr stalled] >= $stall_limit} {
        puts "detailed route stopped: no fall below $best in $stall_limit iterations"
        break
    }
    incr iteration
}
drt::step_end

set violations [detailed_route_num_drvs]
set report [open $reports/iterations.txt w]
puts $report "iteration violations"
set iteration 0
foreach count $counts {
    puts $report "$iteration $count"
    incr iteration
}
puts $report "final $violations"
close $report
puts "detailed route: $violations violations after [llength $counts] iterations"

# ANTENNAS
check_antennas -report_file $reports/antenna_detail.txt

write_db $build/route/routed.odb
