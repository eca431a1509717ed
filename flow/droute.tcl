# Detailed route on M1 to M7

source flow/open.tcl
open_stage $results/9_groute.odb
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
detailed_route -output_drc $results/reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file $results/reports/route_antennas.txt
save_stage $results/10_route.odb
