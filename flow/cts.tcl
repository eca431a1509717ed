# Clock tree and macro clock pins

source flow/open.tcl
open_stage $results/7_placed.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The platform's clock wire estimate is far above M5, where the trunk runs.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    utl::error FLW 49 "no master $name"
}

proc microns {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Macro row
#
# Tree cells never land on a macro: a point inside a macro's halo moves to
# the nearest edge of the halo, and the legalizer takes it from there.
set halo [microns $::env(MACRO_HALO)]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }]]
set row_top [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 3 }]]
set core [$block getCoreArea]

proc legal_point {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
    }
    set x [expr {max([$::core xMin], min([$::core xMax], $x))}]
    set y [expr {max([$::core yMin], min([$::core yMax], $y))}]
    return [list $x $y]
}

# Sinks and clustering
#
# An item is {x y iterm}. A group is split at the median of its longer side
# until it has at most max_count items and its width plus height is at most
# max_span. Items north and south of the macro row never share a leaf, since
# the driver would sit on a macro between them.
proc item_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc cluster {items max_count max_span} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $max_count && $width + $height <= $max_span} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [cluster [lrange $sorted 0 $half-1] $max_count $max_span] \
        [cluster [lrange $sorted $half end] $max_count $max_span]]
}

proc zone_of {item} {
    set y [lindex $item 1]
    if {$y >= $::row_top} { return north }
    if {$y <= $::row_bottom} { return south }
    return middle
}

proc cluster_by_zone {items max_count max_span} {
    set zones [dict create]
    foreach item $items {
        dict lappend zones [zone_of $item] $item
    }
    set groups {}
    dict for {zone members} $zones {
        lappend groups {*}[cluster $members $max_count $max_span]
    }
    return $groups
}

proc centroid {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Leaves from the scan chains
#
# The stitch gathers the flops of one clock source into leaf-sized groups
# and runs each chain through a group before the next. A leaf is therefore
# cut from a run of consecutive chain flops of one source and one zone, in
# parts of about equal size within the leaf's count and span, so that few
# chain links join two leaves. A part of one or two flops joins the nearest
# part of its source when both fit in one leaf, since a light leaf runs early.
# Flops on no chain are clustered by location.
set chain_position [dict create]
set chains_report [open $results/reports/scan_chains.txt]
set chain 0
while {[gets $chains_report line] >= 0} {
    if {[regexp {^chain ([0-9]+)} $line -> chain]} {
        set index 0
        continue
    }
    dict set chain_position [string trim $line] [list $chain $index]
    incr index
}
close $chains_report

proc span_of {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc chain_leaves {items max_count max_span} {
    set on_chain {}
    set loose {}
    foreach item $items {
        set name [[[lindex $item 2] getInst] getName]
        if {[dict exists $::chain_position $name]} {
            lassign [dict get $::chain_position $name] chain index
            lappend on_chain [list $chain $index [zone_of $item] $item]
        } else {
            lappend loose $item
        }
    }

    # Runs of consecutive chain flops in one zone
    set runs {}
    set run {}
    set last ""
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $on_chain]] {
        lassign $entry chain index zone item
        if {$last ne "" && !([lindex $last 0] == $chain && [lindex $last 1] + 1 == $index \
            && [lindex $last 2] eq $zone)} {
            lappend runs $run
            set run {}
        }
        lappend run $item
        set last [list $chain $index $zone]
    }
    if {[llength $run]} {
        lappend runs $run
    }

    # Parts of about equal size, split further where too wide
    set parts {}
    foreach run $runs {
        set count [expr {int(ceil([llength $run] / double($max_count)))}]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * [llength $run] / $count}]
            set next [expr {($part + 1) * [llength $run] / $count}]
            lappend parts {*}[cluster [lrange $run $first $next-1] $max_count $max_span]
        }
    }
    if {[llength $loose]} {
        lappend parts {*}[cluster_by_zone $loose $max_count $max_span]
    }

    # Light parts join a neighbour
    set heavy {}
    set light {}
    foreach part $parts {
        if {[llength $part] <= 2} {
            lappend light $part
        } else {
            lappend heavy $part
        }
    }
    foreach part $light {
        set best ""
        set best_span ""
        for {set other 0} {$other < [llength $heavy]} {incr other} {
            set union [concat $part [lindex $heavy $other]]
            if {[llength $union] > $max_count || [zone_of [lindex $part 0]] ne [zone_of [lindex $heavy $other 0]]} continue
            set span [span_of $union]
            if {$span <= $max_span && ($best eq "" || $span < $best_span)} {
                set best $other
                set best_span $span
            }
        }
        if {$best eq ""} {
            lappend heavy $part
        } else {
            lset heavy $best [concat $part [lindex $heavy $best]]
        }
    }
    set parts $heavy
    return $parts
}

# Tree cells
#
# Each new cell drives a net of its own name with _net appended.
proc place_cell {inst point} {
    lassign [legal_point {*}$point] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc tree_cell {master name point} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [find_master $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    place_cell $inst $point
    return $inst
}

proc drive {net items} {
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

# One level of buffers over a set of items, a buffer for each group at the
# group's centroid. Returns the items of the new buffers' inputs.
proc buffer_level {groups master prefix} {
    set inputs {}
    set index 0
    foreach group $groups {
        set inst [tree_cell $master ${prefix}_$index [centroid $group]]
        drive [output_net $inst] $group
        lappend inputs [item_of [$inst findITerm A]]
        incr index
    }
    return $inputs
}

# Leaf level
#
# Every register and macro clock pin hangs on a leaf driver of the same
# level: a buffer for free registers and macros, a clock gate for gated
# registers. A gate whose registers fall into more than one leaf cluster is
# cloned for each further cluster, with the same enable and test enable, so
# that no gated leaf runs far. The x4 gate and buffer have the same delay
# and slew at every load that a leaf sees.
proc clock_sinks {net} {
    set flops {}
    set gates {}
    set macros {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $iterm
        } elseif {[string match ICG* [$master getName]]} {
            lappend gates $inst
        } elseif {[is_flop $inst]} {
            lappend flops $iterm
        } else {
            utl::error FLW 52 "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName] is not a register, gate or macro"
        }
    }
    return [list $flops $gates $macros]
}

proc leaf_level {net prefix} {
    lassign [clock_sinks $net] flops gates macros
    set leaf_count $::env(CTS_LEAF_COUNT)
    set leaf_span [microns $::env(CTS_LEAF_SPAN)]
    set gate_master [find_master $::env(CTS_GATE_CELL)]
    set drivers {}
    set clones 0
    set sinks [concat $flops $macros]

    set index 0
    foreach group [chain_leaves [lmap iterm $flops { item_of $iterm }] $leaf_count $leaf_span] {
        set inst [tree_cell $::env(CTS_LEAF_BUFFER) ${prefix}_leaf_$index [centroid $group]]
        drive [output_net $inst] $group
        lappend drivers [item_of [$inst findITerm A]]
        incr index
    }

    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set registers {}
        foreach iterm [$gated_net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![is_flop [$iterm getInst]]} {
                utl::error FLW 53 "[$gate getName] drives [[$iterm getInst] getName], which is not a register"
            }
            lappend registers [item_of $iterm]
            lappend sinks $iterm
        }
        set groups [chain_leaves $registers $leaf_count $leaf_span]
        $gate swapMaster $gate_master
        place_cell $gate [centroid [lindex $groups 0]]
        lappend drivers [item_of [$gate findITerm CLK]]
        set copy 1
        foreach group [lrange $groups 1 end] {
            set clone [odb::dbInst_create [ord::get_db_block] $gate_master [$gate getName]_clone$copy]
            set clone_net [odb::dbNet_create [ord::get_db_block] [$gated_net getName]_clone$copy]
            foreach pin {ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $clone_net
            place_cell $clone [centroid $group]
            drive $clone_net $group
            lappend drivers [item_of [$clone findITerm CLK]]
            incr copy
            incr clones
        }
    }

    set index 0
    foreach iterm $macros {
        set box [$iterm getBBox]
        set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set inst [tree_cell $::env(CTS_MACRO_BUFFER) ${prefix}_macro_$index $pin]
        drive [output_net $inst] [list [item_of $iterm]]
        lappend drivers [item_of [$inst findITerm A]]
        incr index
    }
    utl::info FLW 54 "[$net getName]: [llength $drivers] leaf drivers for [llength $flops] free registers,\
        [llength $gates] gates with $clones clones, [llength $macros] macros"
    return [list $drivers $sinks [llength $macros]]
}

# Core clock
#
# The pin drives one root buffer, whose unloaded trunk runs to the centre of
# the strip. There the tree splits into a west and an east arm, and each arm
# into two regions, at the centres of the four quarters of the core. Within a
# region the leaf drivers are gathered into branches of bounded size and span
# and the branches into sub-regions, so every register and macro clock pin
# lies at the same depth below the pin: root, trunk, centre, arm, region,
# sub-region, branch, leaf.
set clock_net [[$block findBTerm clk] getNet]
lassign [leaf_level $clock_net clk] leaf_drivers clock_sinks macro_count
if {$macro_count != $::env(CTS_MACRO_SINKS)} {
    utl::error FLW 40 "found $macro_count macro pins on clk, expected $::env(CTS_MACRO_SINKS)"
}

set spine_y [expr {$row_top + [microns 1]}]

# Regions hold equal numbers of leaf drivers rather than equal widths, since
# the west quarter, with the walk table, has about twice the leaves of the
# others, and its root ran 10 to 15 ps late under that load.
set driver_xs [lsort -integer [lmap item $leaf_drivers { lindex $item 0 }]]
set bounds [list [$core xMin]]
for {set region 1} {$region < 4} {incr region} {
    lappend bounds [lindex $driver_xs [expr {$region * [llength $driver_xs] / 4}]]
}
lappend bounds [$core xMax]

set region_roots {}
set region_xs {}
for {set region 0} {$region < 4} {incr region} {
    set x0 [lindex $bounds $region]
    set x1 [lindex $bounds [expr {$region + 1}]]
    set members {}
    foreach item $leaf_drivers {
        set x [lindex $item 0]
        if {$x >= $x0 && ($x < $x1 || $region == 3)} {
            lappend members $item
        }
    }
    set branches [buffer_level [cluster_by_zone $members $::env(CTS_BRANCH_COUNT) \
        [microns $::env(CTS_BRANCH_SPAN)]] $::env(CTS_BRANCH_BUFFER) clk_branch_$region]
    set subs [buffer_level [cluster_by_zone $branches $::env(CTS_SUB_COUNT) [microns $::env(CTS_SUB_SPAN)]] \
        $::env(CTS_TREE_BUFFER) clk_sub_$region]
    set region_x [expr {($x0 + $x1) / 2}]
    lappend region_xs $region_x
    set root [tree_cell $::env(CTS_TREE_BUFFER) clk_region_$region [list $region_x $spine_y]]
    drive [output_net $root] $subs
    lappend region_roots [item_of [$root findITerm A]]
}

set arms {}
set arm_xs {}
foreach side {west east} first {0 2} {
    set arm_x [expr {([lindex $region_xs $first] + [lindex $region_xs $first+1]) / 2}]
    lappend arm_xs $arm_x
    set arm [tree_cell $::env(CTS_TREE_BUFFER) clk_arm_$side [list $arm_x $spine_y]]
    drive [output_net $arm] [lrange $region_roots $first [expr {$first + 1}]]
    lappend arms [item_of [$arm findITerm A]]
}
set centre_x [expr {([lindex $arm_xs 0] + [lindex $arm_xs 1]) / 2}]
set centre [tree_cell $::env(CTS_TREE_BUFFER) clk_centre [list $centre_x $spine_y]]
drive [output_net $centre] $arms

# Trunk, with a repeater wherever a stretch would pass the set distance
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start [list [$pin_box xMax] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set stretch [microns $::env(CTS_TRUNK_DISTANCE)]
set length [expr {abs($centre_x - [lindex $start 0]) + abs($spine_y - [lindex $start 1])}]
set stages [expr {int(ceil($length / double($stretch)))}]
set load [list [item_of [$centre findITerm A]]]
for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    set fraction [expr {$stage / double($stages)}]
    set x [expr {round([lindex $start 0] + $fraction * ($centre_x - [lindex $start 0]))}]
    set repeater [tree_cell $::env(CTS_TREE_BUFFER) clk_trunk_$stage [list $x $spine_y]]
    drive [output_net $repeater] $load
    set load [list [item_of [$repeater findITerm A]]]
}
set root [tree_cell $::env(CTS_ROOT_BUFFER) clk_root [list [expr {[lindex $start 0] + [microns 2]}] [lindex $start 1]]]
drive [output_net $root] $load
[$root findITerm A] connect $clock_net
utl::info FLW 55 "clk trunk of $stages stages over [expr {$length / double($dbu)}] um"

# Register clock
#
# clk_reg serves the register bridge at the west end. Its leaf drivers hang
# on one root buffer at their centroid, or on branches if there are many.
set reg_net [[$block findBTerm clk_reg] getNet]
lassign [leaf_level $reg_net clk_reg] reg_drivers reg_sinks reg_macros
set level 0
while {[llength $reg_drivers] > $::env(CTS_BRANCH_COUNT)} {
    set reg_drivers [buffer_level [cluster $reg_drivers $::env(CTS_BRANCH_COUNT) [microns 1000]] \
        $::env(CTS_BRANCH_BUFFER) clk_reg_branch_$level]
    incr level
}
set reg_root [tree_cell $::env(CTS_ROOT_BUFFER) clk_reg_root [centroid $reg_drivers]]
drive [output_net $reg_root] $reg_drivers
[$reg_root findITerm A] connect $reg_net

detailed_placement
global_connect

estimate_parasitics -placement

save_stage $results/8_tree.odb
