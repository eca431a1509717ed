# Scan stitch by location after global placement

source flow/open.tcl
open_stage $results/5_gpl.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set register_chain $::env(SCAN_REGISTER_CHAIN)

# The net on the core side of a port's buffer. A scan input that drove
# nothing before stitching gets its port buffer here, named without the bus
# brackets, as at placement: the SPEF reader did not find the buffers named
# input_scan_in[N] (STA-1648), and their nets had no parasitics (route-04).
proc inner_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { utl::error FLW 40 "no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { return [$output getNet] }
    }
    if {[llength $loads]} { return $net }
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] input_$name]
    [$buffer findITerm A] connect $net
    set inner [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm Y] connect $inner
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $inner
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf-sized groups
#
# The tree gives each run of consecutive chain flops with one clock source
# (a clock gate, or the clock itself) a leaf of its own. So the flops of each
# source are gathered here into groups of at most a leaf's count and span,
# and a chain passes through a group before it moves on. A link between two
# leaves is a hold path across the leaves' skew, which the shift mode then
# pays for with hold buffers.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return [$net getName]
}

proc split_group {items max_count max_span} {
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
    return [concat [split_group [lrange $sorted 0 $half-1] $max_count $max_span] \
        [split_group [lrange $sorted $half end] $max_count $max_span]]
}

proc leaf_groups {flops middle max_count max_span} {
    set sources [dict create]
    foreach inst $flops {
        lassign [location $inst] x y
        set side [expr {$y >= $middle ? "north" : "south"}]
        dict lappend sources [list [clock_source $inst] $side] [list $x $y $inst]
    }
    set groups {}
    dict for {key items} $sources {
        lappend groups {*}[split_group $items $max_count $max_span]
    }
    return $groups
}

proc group_centre {group} {
    set x 0
    set y 0
    foreach item $group {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Serpentine through 4 um columns, east along the north half and back west
# along the south half. Groups are ordered by their centres, and the flops
# of a group along its longer side.
proc loop_order {groups middle column} {
    set north {}
    set south {}
    foreach group $groups {
        lassign [group_centre $group] x y
        set band [expr {int($x / $column)}]
        if {$y >= $middle} {
            lappend north [list $band [expr {$band % 2 ? -$y : $y}] $group]
        } else {
            lappend south [list [expr {-$band}] [expr {$band % 2 ? $y : -$y}] $group]
        }
    }
    set order {}
    foreach entry [concat [lsort -integer -index 0 [lsort -integer -index 1 $north]] \
        [lsort -integer -index 0 [lsort -integer -index 1 $south]]] {
        set group [lindex $entry 2]
        set xs [lmap item $group { lindex $item 0 }]
        set ys [lmap item $group { lindex $item 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        foreach item [lsort -integer -index $axis $group] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

# Flops by domain
set domains [dict create $::env(SCAN_CORE_CLOCK) {} $::env(SCAN_REGISTER_CLOCK) {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} {
        utl::error FLW 41 "scan flop [$inst getName] is clocked from '$domain'"
    }
    dict lappend domains $domain $inst
}

# Chains
#
# Chains 0 to 6 share the clk groups in slices of equal length from
# west to east, and chain 7 takes the clk_reg flops, so no chain crosses a
# domain. Each chain loops through its slice, east along the north half and
# back along the south half, so it starts and ends at the west side of its
# slice, and the scan ports on the west edge reach the eastern slices over
# long wires. The last flop of the loop that may end a chain (no
# synchronizer's first stage) is moved to the end.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set column [expr {4 * $dbu}]
set leaf_count $::env(CTS_LEAF_COUNT)
set leaf_span [expr {round($::env(CTS_LEAF_SPAN) * $dbu)}]
set core_groups [lsort -integer -index 0 [lmap group [leaf_groups [dict get $domains $::env(SCAN_CORE_CLOCK)] \
    $middle $leaf_count $leaf_span] { list [lindex [group_centre $group] 0] $group }]]
set core_chains [expr {$chain_count - 1}]

# Slices of equal length, a group at a slice's edge split between two chains
set members {}
set group_index 0
foreach entry $core_groups {
    foreach item [lindex $entry 1] {
        lappend members [list $group_index $item]
    }
    incr group_index
}
set total [llength $members]
set slices {}
for {set slice 0} {$slice < $core_chains} {incr slice} {
    set first [expr {$slice * $total / $core_chains}]
    set last [expr {($slice + 1) * $total / $core_chains - 1}]
    set parts [dict create]
    foreach member [lrange $members $first $last] {
        dict lappend parts [lindex $member 0] [lindex $member 1]
    }
    lappend slices [dict values $parts]
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain == $register_chain} {
        set domain $::env(SCAN_REGISTER_CLOCK)
        set groups [leaf_groups [dict get $domains $domain] $middle $leaf_count $leaf_span]
    } else {
        set domain $::env(SCAN_CORE_CLOCK)
        set groups [lindex $slices [expr {$chain < $register_chain ? $chain : $chain - 1}]]
    }
    if {![llength $groups]} { utl::error FLW 42 "scan chain $chain is empty" }
    set order [loop_order $groups $middle $column]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end_chain [lindex $order $index] $domain]} break
    }
    if {$index < 0} { utl::error FLW 43 "no flop may end scan chain $chain" }
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
    lappend chains [list $chain $domain $order]
}

# Wiring
set enable [inner_net scan_en]
foreach entry $chains {
    lassign $entry chain domain order
    set previous [inner_net scan_in\[$chain\]]
    foreach inst $order {
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_[$inst getName]]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low, and the chain's last flop takes the tie's place.
    set bterm [$block findBTerm scan_out\[$chain\]]
    set net [$bterm getNet]
    set load NULL
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { utl::error FLW 44 "scan_out\[$chain\] has no driver" }
        set source [$driver getInst]
        if {![is_buffer $source]} break
        set load [input_of $source]
        set net [$load getNet]
    }
    if {![string match TIE* [[$source getMaster] getName]]} {
        utl::error FLW 45 "scan_out\[$chain\] is driven by [$source getName], not by a tie cell"
    }
    if {$load ne "NULL"} {
        $load disconnect
        $load connect $previous
    } else {
        $bterm disconnect
        $bterm connect $previous
    }
}

# Ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

# Chain list for the shift test, and lengths
set report [open $results/reports/scan_chains.txt w]
foreach entry $chains {
    lassign $entry chain domain order
    puts $report "chain $chain $domain [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
}
close $report
foreach entry $chains {
    lassign $entry chain domain order
    utl::info FLW 46 "scan chain $chain on $domain: [llength $order] flops, ends at [[lindex $order end] getName]"
}

require_constrained scan_stitch
save_stage $results/6_stitch.odb
