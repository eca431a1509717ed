# Fill, extraction, final reports and the hand-off netlist and database

source flow/open.tcl
open_stage $results/13_trim.odb
set ::clock_tree_built 1
read_constraints

# Fill
#
# Every row gap gets a filler or a decap cell after routing. Their only
# metal is the rails, which the power grid already covers.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
require_supplies final

set block [ord::get_db_block]

# Names that the netlist and SPEF readers refuse
#
# Yosys stops on a cell and a wire of one name, and the SPEF reader did not
# find the cells whose names end in an index (STA-1648), so their nets had
# no parasitics. Both reached sign-off once (route-04).
set net_names [dict create]
foreach net [$block getNets] {
    dict set net_names [$net getName] 1
}
set refused {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $net_names $name] || [regexp {\[[0-9]+\]$} $name]} {
        lappend refused $name
    }
}
if {[llength $refused]} {
    utl::error FLW 80 "[llength $refused] cell names that netlist or SPEF readers refuse, first: [lindex $refused 0]"
}

# Hand-off database, DEF and netlist
#
# extract_parasitics drops the detailed router's patches (the min-area and
# via-enclosure pieces), so everything that carries wires is written before
# it. A database saved after extraction gave 23,386 min-area markers on M2.
save_stage $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/final.spef
}

# Figures
set figures [dict create]
dict set figures setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]
dict set figures setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]]
dict set figures setup_wns_fast_ps [format %.1f [sta::worst_slack -max -corner fast]]
dict set figures hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]]
dict set figures hold_tns_fast_ps [format %.1f [sta::total_negative_slack -min -corner fast]]
dict set figures hold_wns_slow_ps [format %.1f [sta::worst_slack -min -corner slow]]
set cells 0
set fill 0
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        incr fill
        set fill_area [expr {$fill_area + [master_area $master]}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict set figures cells $cells
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures fill_and_tap_cells $fill
dict set figures utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
dict set figures row_fill_pct [format %.2f [expr {100 * ($cell_area + $fill_area) / $row_area}]]
set report [open $results/reports/final.txt w]
dict for {key value} $figures {
    puts $report [format "%-22s %s" $key $value]
}
close $report
puts [exec cat $results/reports/final.txt]
report_checks -corner slow -path_delay max -group_path_count 10 > $results/reports/final_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 > $results/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.txt

