# Global route, repair on the routed estimate, antenna check

source flow/open.tcl
open_stage $results/8_cts.odb
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(ROUTE_THREADS)
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Track reserve
#
# M2 carries most pin access, so the global router leaves more of it to the
# detailed router. The straps on M5 to M7 are already blockages.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $results/reports/congestion.rpt

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
#
# Each move costs 2 to 6 s here, against a fraction of a second at
# placement, so the moves have a cap of their own.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose \
    -repair_tns $::env(SETUP_REPAIR_PCT) -max_iterations $::env(ROUTE_SETUP_REPAIR_MOVES)
hold_repair $::env(ROUTE_HOLD_MARGIN_PS) $::env(HOLD_SETUP_MARGIN_PS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion_repair.rpt

check_placement -verbose
global_connect
require_supplies global_route
estimate_parasitics -global_routing
require_constrained global_route
check_antennas -report_file $results/reports/groute_antennas.txt

# Figures
set figures [dict create]
dict set figures setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]
dict set figures setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]]
dict set figures hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]]
dict set figures hold_tns_fast_ps [format %.1f [sta::total_negative_slack -min -corner fast]]
dict set figures hold_wns_slow_ps [format %.1f [sta::worst_slack -min -corner slow]]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr cells }
}
dict set figures cells $cells
set report [open $results/reports/groute.txt w]
dict for {key value} $figures {
    puts $report [format "%-22s %s" $key $value]
}
close $report
puts [exec cat $results/reports/groute.txt]
report_checks -corner slow -path_delay max -group_path_count 5 > $results/reports/groute_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 > $results/reports/groute_hold.txt

save_stage $results/9_groute.odb
