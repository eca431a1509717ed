# Leaf balancing and timing repair after the clock tree

source flow/open.tcl
open_stage $results/8_tree.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Macro clock pins, by their master
set macro_names {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "clk"} {
            lappend macro_names [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $macro_names] != $::env(CTS_MACRO_SINKS)} {
    utl::error FLW 48 "found [llength $macro_names] macro clock pins on the tree, expected $::env(CTS_MACRO_SINKS)"
}

# Timing with the built tree
#
# The port budgets count from the mean register arrival, so the constraints
# are read again now that the clocks are propagated.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    utl::error FLW 57 "no master $name"
}

# Leaf drivers by load
#
# A leaf driver gets the smallest size whose output slew at SS stays under
# the set limit, which is about 45 ps at TT. A light leaf then runs on a
# small cell, whose delay at that load comes close to that of a full leaf on
# an x4 cell, so the sizes even out the leaves' delays as well as saving
# power.
set resized [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set sizes $::env(CTS_GATE_SIZES)
        set output GCLK
    } elseif {[string match clk_leaf_* $name] || [string match clk_reg_leaf_* $name]} {
        set sizes $::env(CTS_LEAF_SIZES)
        set output Y
    } else {
        continue
    }
    foreach size $sizes {
        $inst swapMaster [find_master $size]
        if {[get_property [get_pins $name/$output] slew_max] <= $::env(CTS_LEAF_SLEW_PS)} break
    }
    dict incr resized [[$inst getMaster] getName]
}
dict for {size count} $resized {
    utl::info FLW 56 "leaf drivers on $size: $count"
}
estimate_parasitics -placement

# Leaf balancing
#
# Every clock pin lies at the same depth of the tree, but the wires from a
# region root to its sub-regions and branches differ in length, and a leaf
# with few registers is faster than a full one. We group the register and
# macro clock pins by the cell that drives them and delay the early groups
# towards a target that lies a set spread below the latest group, so that a
# few late groups do not lengthen the whole tree. A chain of delay buffers
# goes between an early group and its driver, sized by the group's deficit,
# so only that group's own pins move.
proc leaf_groups {macro_names} {
    set groups [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        dict set groups [balance_unit [sta::sta_to_db_pin $pin]] $pin [dict get $corners slow]
    }
    foreach name $macro_names {
        set pin [get_pins $name]
        set vertex [lindex [$pin vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        dict set groups [balance_unit [sta::sta_to_db_pin $pin]] $pin [dict get $times clk slow]
    }
    return $groups
}

# A gated register moves with its clock gate, whose clock pin is delayed
# instead, so that the gate's enable keeps its time. Other pins move with the
# cell that drives them.
proc balance_unit {iterm} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [list gate [$inst getName]]
    }
    set feed [driver_of [[input_of $inst] getNet]]
    if {$feed ne "NULL" && [string match ICG* [[[$feed getInst] getMaster] getName]]} {
        return [list gate [[$feed getInst] getName]]
    }
    return [list leaf [$inst getName]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [input_of $inst]
}

# Tree cells above a group, nearest first: its driver, or for a gated group
# the cell that drives the gate, and so on up to the clock port
proc tree_ancestors {unit} {
    lassign $unit kind name
    set inst [[ord::get_db_block] findInst $name]
    set chain {}
    if {$kind eq "leaf"} {
        lappend chain $name
    }
    set iterm [clock_input $inst]
    while {$iterm ne "NULL"} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} break
        set parent [$driver getInst]
        lappend chain [$parent getName]
        set iterm [clock_input $parent]
    }
    return $chain
}

proc delay_chain {pins count location} {
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins $pins -buffer_cell $::env(CTS_DELAY_BUFFER) -location $location \
            -buffer_name clkdelay_$::added -net_name clkdelay_net_$::added
        incr ::added
    }
}

proc applied_delay {applied unit} {
    if {[dict exists $applied $unit]} {
        return [dict get $applied $unit]
    }
    return 0.0
}

proc location_of {name} {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set tolerance [expr {$::env(CTS_BALANCE_TOLERANCE_PS) * 1e-12}]
set spread [expr {$::env(CTS_BALANCE_SPREAD_PS) * 1e-12}]
set step [expr {$::env(CTS_DELAY_STEP_PS) * 1e-12}]
set added 0

# Shared delay
#
# The spread comes mostly from the wires above the branches, so the delay
# goes in front of the highest tree cell whose groups are all early. Cells
# are taken from the port down. A cell gets as many steps as the mean
# deficit of its groups asks for, but never so many that its latest group
# would pass the latest group of the tree. What is left, mostly the spread
# of leaf loads, falls to the chains on single groups below.
set groups [leaf_groups $macro_names]
set means [dict create]
dict for {unit pins} $groups {
    if {$unit eq ""} {
        set names [lmap pin [lrange [dict keys $pins] 0 2] { sta::get_full_name $pin }]
        utl::error FLW 45 "clock pins $names have no driver"
    }
    dict set means $unit [mean [dict values $pins]]
}
set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - $spread}]
set below [dict create]
set depth [dict create]
dict for {unit value} $means {
    set chain [tree_ancestors $unit]
    set length [llength $chain]
    foreach cell $chain {
        dict lappend below $cell $unit
        dict set depth $cell [incr length -1]
    }
}
set applied [dict create]
set shared 0
foreach cell [lsort -command {apply {{a b} {
    expr {[dict get $::depth $a] - [dict get $::depth $b]}
}}} [dict keys $below]] {
    set deficits [lmap unit [dict get $below $cell] {
        expr {$target - [dict get $means $unit] - [applied_delay $applied $unit]}
    }]
    set least [tcl::mathfunc::min {*}$deficits]
    set count [expr {min(int(floor(($least + $spread) / $step)), round([mean $deficits] / $step))}]
    if {$count < 1} continue
    set inst [$block findInst $cell]
    delay_chain [get_pins [$inst getName]/[[[clock_input $inst] getMTerm] getName]] $count [location_of $cell]
    foreach unit [dict get $below $cell] {
        dict set applied $unit [expr {[applied_delay $applied $unit] + $count * $step}]
    }
    incr shared $count
}
utl::info FLW 51 "shared delay: $shared buffers in front of tree cells"
estimate_parasitics -placement

for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    set groups [leaf_groups $macro_names]
    set means [dict create]
    dict for {driver pins} $groups {
        if {$driver eq ""} {
            set names [lmap pin [lrange [dict keys $pins] 0 2] { sta::get_full_name $pin }]
            utl::error FLW 45 "clock pins $names have no driver"
        }
        dict set means $driver [mean [dict values $pins]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set early {}
    dict for {driver value} $means {
        if {$value < $target - $tolerance} {
            lappend early $driver
        }
    }
    utl::info FLW 46 [format "balance round %d: groups %.1f to %.1f ps, target %.1f ps, %d of %d groups early" \
        $round [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e12}] [expr {$latest * 1e12}] \
        [expr {$target * 1e12}] [llength $early] [dict size $groups]]
    if {![llength $early]} break
    foreach driver $early {
        lassign $driver kind name
        set pins [dict keys [dict get $groups $driver]]
        if {$kind eq "gate"} {
            set pins [get_pins $name/CLK]
        }
        set count [expr {max(1, round(($target - [dict get $means $driver]) / $step))}]
        delay_chain $pins $count [location_of $name]
    }
    estimate_parasitics -placement
}
utl::info FLW 47 "inserted $added delay buffers"
detailed_placement
repair_test_nets {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose \
    -repair_tns $::env(SETUP_REPAIR_PCT) -max_iterations $::env(SETUP_REPAIR_MOVES)
hold_repair $::env(CTS_HOLD_MARGIN_PS) $::env(HOLD_SETUP_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
require_supplies cts
estimate_parasitics -placement
require_constrained cts

# Figures: insertion and skew of clk at each corner over register and macro
# clock pins, slack, tree and repair cells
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
    regexp {^(clkbuf|clkload|clkmacro|clkdelay|hold|rebuffer|split|wire|clone|gate)[0-9_]} [$inst getName] -> origin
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
