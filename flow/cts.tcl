# Clock tree, macro clock pins and timing repair after the tree

source flow/open.tcl
open_stage $results/7_placed.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# The platform's clock wire estimate is far above M5, where the trunk runs.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Macro clock pins off the tree
#
# Left on the clock net, the twelve SRAM clock pins get a macro tree of their
# own, whose arrival does not track the flops. We take them off here and hang
# them on the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}
if {[llength $macro_pins] != $::env(CTS_MACRO_SINKS)} {
    utl::error FLW 40 "found [llength $macro_pins] macro pins on clk, expected $::env(CTS_MACRO_SINKS)"
}

# Tree
#
# The tree is built without non-default rules, because repair_timing after the
# tree can stop on them with ODB-0445.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -apply_ndr none

# Macro pins on the leaf level
#
# Each macro gets a buffer of the leaf's own kind, fed from the net that
# feeds the nearest leaf buffer of the ungated register tree. The macro pin
# then sits at the flops' depth without loading a leaf net with 25 fF.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ungated_leaves {root} {
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set buffers {}
            set flops 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_buffer $inst]} { lappend buffers $inst }
                if {[is_flop $inst]} { incr flops }
            }
            if {$flops && $net ne $root} {
                lappend leaves $net
            }
            foreach inst $buffers {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
                }
            }
        }
        set frontier $next
    }
    return $leaves
}

set leaves [ungated_leaves $clock_net]
if {![llength $leaves]} {
    utl::error FLW 41 "the clk tree has no leaf nets"
}
set index 0
foreach iterm $macro_pins {
    lassign [pin_center $iterm] x y
    set best ""
    foreach net $leaves {
        set driver [[driver_of $net] getInst]
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $driver]
        }
    }
    set leaf_buffer [lindex $best 1]
    set feed [[input_of $leaf_buffer] getNet]
    set macro [$iterm getInst]
    $iterm connect $feed
    set pin_name [$macro getName]/[[$iterm getMTerm] getName]
    insert_buffer -load_pins [get_pins $pin_name] \
        -buffer_cell [[$leaf_buffer getMaster] getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkmacro_$index
    incr index
}
foreach iterm $macro_pins {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$net eq "NULL" || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        utl::error FLW 42 "[[$iterm getInst] getName] clock pin is not on a tree buffer"
    }
}

detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Timing with the built tree
#
# The port budgets count from the mean register arrival, so the constraints
# are read again now that the clocks are propagated.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose \
    -repair_tns $::env(SETUP_REPAIR_PCT) -max_iterations $::env(SETUP_REPAIR_MOVES)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
require_supplies cts
estimate_parasitics -placement
require_constrained cts

# Figures: insertion and skew of clk at each corner over register and macro
# clock pins, slack, tree and repair cells
set macro_names {}
foreach iterm $macro_pins {
    lappend macro_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set arrivals [dict create]
set registers [::clock_arrival::latencies]
if {![dict exists $registers clk]} {
    utl::error FLW 43 "no register arrivals for clk"
}
dict for {pin corners} [dict get $registers clk] {
    dict set arrivals [sta::get_full_name $pin] $corners
}
foreach name $macro_names {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times clk]} {
        utl::error FLW 44 "$name has no clk arrival"
    }
    dict set arrivals $name [dict get $times clk]
}

set figures [dict create]
foreach corner {slow fast} {
    set low ""
    set high ""
    set macro_low ""
    set macro_high ""
    dict for {name corners} $arrivals {
        set time [expr {[dict get $corners $corner] * 1e12}]
        if {$low eq "" || $time < $low} { set low $time }
        if {$high eq "" || $time > $high} { set high $time }
        if {$name in $macro_names} {
            if {$macro_low eq "" || $time < $macro_low} { set macro_low $time }
            if {$macro_high eq "" || $time > $macro_high} { set macro_high $time }
        }
    }
    dict set figures clk_insertion_min_${corner}_ps [format %.1f $low]
    dict set figures clk_insertion_max_${corner}_ps [format %.1f $high]
    dict set figures clk_skew_${corner}_ps [format %.1f [expr {$high - $low}]]
    dict set figures macro_clk_min_${corner}_ps [format %.1f $macro_low]
    dict set figures macro_clk_max_${corner}_ps [format %.1f $macro_high]
}
dict set figures clk_sinks [dict size $arrivals]
dict set figures setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]
dict set figures setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]]
dict set figures setup_wns_fast_ps [format %.1f [sta::worst_slack -max -corner fast]]
dict set figures hold_wns_slow_ps [format %.1f [sta::worst_slack -min -corner slow]]
dict set figures hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]]
dict set figures hold_tns_fast_ps [format %.1f [sta::total_negative_slack -min -corner fast]]

set origins [dict create]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set origin other
    regexp {^(clkbuf|clkload|clkmacro|hold|rebuffer|split|wire|clone|gate)[0-9_]} [$inst getName] -> origin
    dict incr origins $origin
}
dict set figures cells $cells

set report [open $results/reports/cts.txt w]
dict for {key value} $figures {
    puts $report [format "%-26s %s" $key $value]
}
puts $report "\ncells by origin"
dict for {key value} $origins {
    puts $report [format "  %-20s %d" $key $value]
}
close $report
puts [exec cat $results/reports/cts.txt]
report_checks -corner slow -path_delay max -group_path_count 5 > $results/reports/cts_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 > $results/reports/cts_hold.txt

save_stage $results/8_cts.odb

foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1 > $results/reports/cts_skew_$corner.txt
}
