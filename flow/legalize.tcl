# Repair, legalization and timing repair at placement

source flow/open.tcl
open_stage $results/6_stitch.odb

# Repair builds the enable and reset nets, which reach thousands of flops, as
# trees of limited fanout.
set_max_fanout $::env(MAX_FANOUT) [current_design]

repair_test_nets {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
set widest ""
set widest_loads 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > $widest_loads} {
        set widest [$net getName]
        set widest_loads $loads
    }
}
utl::info FLW 60 "widest signal net after repair: $widest with $widest_loads loads"
if {$widest_loads > 4 * $::env(MAX_FANOUT)} {
    utl::error FLW 61 "signal net $widest still has $widest_loads loads"
}

# Setup is repaired at the slow corner and hold at the fast one, in one pass
# each, with a hold margin for the clock tree that is still to come.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose \
    -repair_tns $::env(SETUP_REPAIR_PCT) -max_iterations $::env(SETUP_REPAIR_MOVES)
hold_repair $::env(HOLD_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
require_supplies placed
estimate_parasitics -placement
require_constrained placed

# Figures: slack, cells by origin and kind, threshold share, utilization
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set figures [dict create]
dict set figures setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]
dict set figures setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]]
dict set figures hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]]
dict set figures hold_tns_fast_ps [format %.1f [sta::total_negative_slack -min -corner fast]]
set origins [dict create]
set kinds [dict create]
set thresholds [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + [master_area $master]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
    regexp {^([A-Z]+)} $name -> kind
    dict incr kinds $kind
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} { dict incr thresholds $vt }
    set origin synthesis
    regexp {^(hold|rebuffer|split|wire|input|output|clone|place|fanout|max_cap|max_length|gate)[0-9_]} [$inst getName] -> origin
    dict incr origins $origin
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict set figures cells $cells
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures utilization_pct [format %.2f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
dict set figures slvt_pct [format %.2f [expr {100.0 * [dict get $thresholds SL] / $cells}]]
set report [open $results/reports/placed.txt w]
dict for {key value} $figures {
    puts $report [format "%-22s %s" $key $value]
}
puts $report "\ncells by origin"
dict for {key value} $origins {
    puts $report [format "  %-20s %d" $key $value]
}
puts $report "\ncells by kind"
foreach key [lsort [dict keys $kinds]] {
    puts $report [format "  %-20s %d" $key [dict get $kinds $key]]
}
puts $report "\ncells by threshold"
dict for {key value} $thresholds {
    puts $report [format "  %-20s %d" $key $value]
}
close $report
puts [exec cat $results/reports/placed.txt]
report_checks -corner slow -path_delay max -group_path_count 5 > $results/reports/placed_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 > $results/reports/placed_hold.txt

save_stage $results/7_placed.odb
write_def $results/7_placed.def
