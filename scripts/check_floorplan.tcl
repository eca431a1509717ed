# Holds a placed database and the flow settings to the floorplan and scan targets
#
# usage: CHECK_ODB=build/smiltene_tlb/7_placed.odb openroad -no_init -exit scripts/check_floorplan.tcl

source flow/open.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Outline: a 5:1 strip
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 5.0) < 0.1}] [format "die %.2f x %.2f um, %.2f:1" [um [$die dx]] [um [$die dy]] $ratio]
verdict settings [expr {$::env(FLOOR_UTILIZATION) == 0.5 && $::env(FLOOR_ASPECT) == 5.0
    && $::env(MACRO_CHANNEL) >= 15 && $::env(SCAN_CHAINS) == 8}] \
    "utilization $::env(FLOOR_UTILIZATION), aspect $::env(FLOOR_ASPECT), channel $::env(MACRO_CHANNEL), chains $::env(SCAN_CHAINS)"

# Starting utilization: the synthesized netlist with its flops as scan flops,
# and the macros, in this core
set start_area 0.0
set netlist [open $::env(RESULTS)/1_synth.v r]
foreach {match cell_type} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} [read $netlist]] {
    set master [[ord::get_db] findMaster $cell_type]
    if {$master eq "NULL"} continue
    set twin [scan_twin $master]
    set start_area [expr {$start_area + [master_area [expr {$twin eq "NULL" ? $master : $twin}]]}]
}
close $netlist
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set start [expr {100 * $start_area / $core_area}]
verdict utilization [expr {$start >= 48 && $start <= 52}] [format "%.1f%% of the core at the start (48 to 52)" $start]

# Macro row: order, orientation, channels, abutment, one height
set row {}
foreach inst $macros {
    lappend row [list [lindex [$inst getOrigin] 0] $inst]
}
set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
set ok [expr {[llength $row] == [llength $::env(MACRO_ROW)]}]
set detail "[llength $row] macros"
set index 0
foreach inst $row place $::env(MACRO_ROW) {
    if {$inst eq "" || $place eq ""} break
    lassign $place pattern orientation
    if {![regexp -- $pattern [$inst getName]] || [$inst getOrient] ne $orientation} {
        set ok 0
        append detail ", [$inst getName] [$inst getOrient] where '$pattern' $orientation belongs"
    }
    if {[[$inst getBBox] yMin] != [[[lindex $row 0] getBBox] yMin]} {
        set ok 0
        append detail ", [$inst getName] is off the row"
    }
    if {$index > 0} {
        set gap [um [expr {[[$inst getBBox] xMin] - [[[lindex $row [expr {$index - 1}]] getBBox] xMax]}]]
        if {$index % 2 == 1 && $gap < 15.0} {
            set ok 0
            append detail [format ", channel of %.2f um before %s" $gap [$inst getName]]
        }
        if {$index % 2 == 0 && $gap != 0} {
            set ok 0
            append detail [format ", pair gap of %.2f um before %s" $gap [$inst getName]]
        }
    }
    incr index
}
verdict macro_row $ok $detail

# Keep-outs: no row within the halo of a macro, so no cell can be placed there
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row_object [$block getRows] {
        set other [$row_object getBBox]
        if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
            lappend intruders "[$row_object getName] at [$inst getName]"
        }
    }
}
verdict keep_outs [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] rows within the halo, first: [lrange $intruders 0 2]" : "no row within $::env(MACRO_HALO) um of a macro"}]

# Pin sides
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    set wanted ""
    foreach {edge patterns} [list north $::env(PINS_NORTH) south $::env(PINS_SOUTH) west $::env(PINS_WEST)] {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
        }
    }
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]
    if {$side ne $wanted} {
        lappend misplaced "$name on $side"
    } elseif {$side eq "north" && $offset > $::env(PIN_SPAN_NORTH) * $dbu / 2} {
        lappend misplaced "$name off the centre"
    } elseif {$side eq "south" && $offset > $::env(PIN_SPAN_SOUTH) * $dbu / 2} {
        lappend misplaced "$name off the centre"
    }
    if {$name eq "clk" && abs(([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2) > 2 * $dbu} {
        lappend misplaced "clk away from mid-height"
    }
    if {[$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        lappend misplaced "$name on [$layer getName]"
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first: [lrange $misplaced 0 4]" : "lookups north, memory side south, the rest west"}]

# Routing layers: nothing above M7 in the technology, the settings or the grid
set top [[$tech findLayer M7] getRoutingLevel]
set above {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} { lappend above [$layer getName] }
}
foreach setting {ROUTING_LAYERS CLOCK_LAYERS} {
    set highest [lindex [split $::env($setting) -] end]
    if {[$tech findLayer $highest] eq "NULL" || [[$tech findLayer $highest] getRoutingLevel] > $top} {
        lappend above "$setting=$::env($setting)"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [expr {[$wire isVia] ? "NULL" : [$wire getTechLayer]}]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} { lappend above "[$net getName] on [$layer getName]" }
        }
    }
}
verdict routing_layers [expr {![llength $above]}] [expr {[llength $above] ? [lrange $above 0 4] : "M1 to M7"}]

# Scan chains, traced from scan_in to scan_out
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$output getNet]] }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm]
    }
    return $found
}

set lengths {}
set chained {}
set chain_faults {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set domain [expr {$chain == $::env(SCAN_REGISTER_CHAIN) ? $::env(SCAN_REGISTER_CLOCK) : $::env(SCAN_CORE_CLOCK)}]
    set bterm [$block findBTerm scan_in\[$chain\]]
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
        set next ""
        set reached_out 0
        foreach load [loads_through_buffers $net] {
            lassign $load kind object
            if {$kind eq "port"} {
                if {[$object getName] eq "scan_out\[$chain\]"} { set reached_out 1 }
            } elseif {[[$object getMTerm] getName] eq "SI"} {
                set next [$object getInst]
            }
        }
        if {$reached_out || $next eq "" || $length > 100000} break
        if {[clock_root [$next findITerm CLK]] ne $domain} {
            lappend chain_faults "[$next getName] in chain $chain is not on $domain"
        }
        dict set chained [$next getName] 1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$reached_out} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne "" && ![may_end_chain $last $domain]} {
        lappend chain_faults "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} { lappend chain_faults "[$inst getName] is in no chain" }
    }
}
set core_lengths [lreplace $lengths $::env(SCAN_REGISTER_CHAIN) $::env(SCAN_REGISTER_CHAIN)]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 1} { lappend chain_faults "clk chains differ by $spread flops" }
verdict scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [lrange $chain_faults 0 3] : "lengths $lengths, $scan_flops scan flops"}]

if {$failures} {
    utl::error FLW 90 "$failures floorplan or scan checks failed on $::env(CHECK_ODB)"
}
puts "floorplan and scan checks passed on $::env(CHECK_ODB)"
