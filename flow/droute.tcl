# Detailed route on M1 to M7

source flow/open.tcl
open_stage $results/9_groute.odb
set_thread_count $::env(ROUTE_THREADS)

detailed_route -output_drc $results/reports/route_drc.rpt \
    -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file $results/reports/route_antennas.txt
save_stage $results/10_route.odb
