# Clock tree and macro clock pins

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

# Gated branches
#
# The tree builder gives each clock gate an H-tree of its own, three levels
# deep for 64 registers within 15 um, which puts the gate's clock pin about
# 90 ps ahead of its registers and takes that much from every enable path.
# We replace each gated subtree with one buffer for each run of at most
# CTS_CLUSTER_SIZE registers, taken in order of x. A gate with one run
# drives its buffer itself. A gate with more, whose registers can lie 90 um
# apart, gets a stronger gate cell and a branch buffer at the middle of its
# registers, since a one-level fan-out from the gate took 250 ps there. The
# tree builder's dummy loads under the gate, whose outputs are open, go with
# the subtree.
proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    utl::error FLW 49 "no master $name"
}

proc place_at {inst iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $inst setPlacementStatus PLACED
}

proc clock_buffer {master name input iterms} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    if {[llength $iterms]} {
        place_at $buffer $iterms
    }
    return $buffer
}

set leaf_master [find_master $::env(CTS_GATE_BUFFER)]
set branch_master [find_master $::env(CTS_GATE_BRANCH_BUFFER)]
set strong_gate [find_master $::env(CTS_STRONG_GATE)]
set gates 0
set gate_groups 0
set removed 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sinks {}
    set buffers {}
    set frontier [list $gated_net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    lappend buffers $inst
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set frontier $next
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
    }

    set ordered [lmap entry [lsort -integer -index 0 [lmap iterm $sinks {
        list [lindex [[$iterm getInst] getLocation] 0] $iterm
    }]] { lindex $entry 1 }]
    set count [expr {int(ceil([llength $ordered] / double($::env(CTS_CLUSTER_SIZE))))}]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    set feed $gated_net
    if {$count > 1} {
        $gate swapMaster $strong_gate
        set branch [clock_buffer $branch_master clkgate_${gates}_branch $gated_net {}]
        place_at $branch $ordered
        set feed [[$branch findITerm Y] getNet]
    }
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set members [lrange $ordered $first [expr {$first + $size - 1}]]
        clock_buffer $leaf_master clkgate_${gates}_[expr {$first / $size}] $feed $members
        incr gate_groups
    }
    incr gates
}
utl::info FLW 50 "rebuilt $gates gated branches with $gate_groups leaf buffers, $removed buffers removed"
detailed_placement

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
        -buffer_name clkmacro_$index -net_name clkmacro_net_$index
    incr index
}
foreach iterm $macro_pins {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$net eq "NULL" || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        utl::error FLW 42 "[[$iterm getInst] getName] clock pin is not on a tree buffer"
    }
}

set macro_names {}
foreach iterm $macro_pins {
    lappend macro_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement

save_stage $results/8_tree.odb
