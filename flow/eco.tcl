# ECO on the routed database: slew, capacitance, setup and hold

source flow/open.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
open_stage $results/$input.odb
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(ROUTE_THREADS)
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Routed extraction
#
# The resizer estimates every net that a move touches again, and with SPEF
# as its only source it takes wire-load models for them (EST-0027). A
# placement estimate underneath was tried (eco-02) and left setup at -85.9
# ps after the final extraction against -16.7 ps without it: its repair
# stalled at -44 ps on a clock-gate enable that only the estimate made slow.
foreach corner {slow fast} {
    read_spef -corner $corner $results/$input.spef
}

proc figures {stage} {
    set figures [dict create]
    dict set figures setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]
    dict set figures setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]]
    dict set figures hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]]
    dict set figures hold_tns_fast_ps [format %.1f [sta::total_negative_slack -min -corner fast]]
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    dict for {key value} $figures {
        utl::info FLW 70 [format "%-7s %-24s %s" $stage $key $value]
    }
    return $figures
}
set before [figures before]

# Cells as routed, with the nets on their pins
set block [ord::get_db_block]
proc pin_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend names [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $names
}
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus] \
        [pin_nets $inst]]
}

# Repair
global_route -start_incremental

# Clock skew on the routed wires
#
# The tree stage balances its leaves on an estimate that puts every clock
# wire on M5. As routed, the upper tree of the west arm runs up to 58 ps
# later than that and the east arm up to 17 ps earlier, so the skew rose from
# 42.7 ps at the tree stage to 82.1 ps after detailed routing (route-10).
# Pins are grouped by the cell that drives them, a gated group by its clock
# gate. A group whose earliest pin lies more than ECO_SKEW_TARGET_PS before
# the latest pin gets its driver in RVT, about 10 ps slower, unless the
# driver's slew at SS would pass ECO_CLOCK_SLEW_PS. A group whose latest pin
# then lies more than the target after the earliest gets its driver in SLVT.
# The kit's three threshold voltages share every pin shape, so the wires
# stand and the extraction still describes them. Delay buffers were tried
# first, and the round's detailed route then left 7,783 spacing faults.
proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [input_of $inst]
}

proc clock_groups {} {
    set pins [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    set groups [dict create]
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq "NULL"} {
            utl::error FLW 86 "clock pin [sta::get_full_name $pin] has no driver"
        }
        set unit [$driver getInst]
        set feed [driver_of [[clock_input $unit] getNet]]
        if {$feed ne "NULL" && [string match ICG* [[[$feed getInst] getMaster] getName]]} {
            set unit [$feed getInst]
        }
        dict lappend groups [$unit getName] [expr {[dict get $times clk slow] * 1e12}]
    }
    return $groups
}

proc skew_of {groups} {
    set times [concat {*}[dict values $groups]]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    utl::error FLW 87 "no master $name"
}

# Same cell in another threshold voltage, kept only if the driver's output
# slew at SS stays within the limit
proc swap_threshold {inst from to} {
    set master [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_$from\$" $master _ASAP7_75t_$to other]} {
        return 0
    }
    $inst swapMaster [find_master $other]
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    if {[get_property [get_pins [$inst getName]/$output] slew_max] > $::env(ECO_CLOCK_SLEW_PS)} {
        $inst swapMaster [find_master $master]
        return 0
    }
    return 1
}

set groups [clock_groups]
lassign [skew_of $groups] earliest latest
utl::info FLW 88 [format "clock pins %.1f to %.1f ps (skew %.1f ps) on the routed wires" \
    $earliest $latest [expr {$latest - $earliest}]]
set slower 0
dict for {name times} $groups {
    if {[tcl::mathfunc::min {*}$times] < $latest - $::env(ECO_SKEW_TARGET_PS)} {
        incr slower [swap_threshold [$block findInst $name] L R]
    }
}
set groups [clock_groups]
lassign [skew_of $groups] earliest latest
set faster 0
dict for {name times} $groups {
    if {[tcl::mathfunc::max {*}$times] > $earliest + $::env(ECO_SKEW_TARGET_PS)} {
        incr faster [swap_threshold [$block findInst $name] L SL]
    }
}
lassign [skew_of [clock_groups]] earliest latest
utl::info FLW 89 [format "%d clock drivers in RVT and %d in SLVT; clock pins %.1f to %.1f ps (skew %.1f ps)" \
    $slower $faster $earliest $latest [expr {$latest - $earliest}]]

repair_test_nets {}

# Slew and capacitance with margin
#
# The resizer takes wire-load models for the nets that its moves touch, so
# it judges them light. Repaired again with 10% margin, the release database
# went from -1.3 to +12.1 ps of setup at sign-off (eco-03).
repair_design -slew_margin 10 -cap_margin 10

# Drivers of routed slew misses
#
# A detoured net can carry far more wire than the Steiner tree that the
# resizer buffers by, so repair_design leaves its slew miss alone (31 fF of
# wire on one BUFx2 in route-04). We size such a driver up on its routed
# load, to the smallest cell of its kind and threshold voltage that brings
# every load of the net under the limit with the same 10% margin.
proc slew_misses {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -corner slow
    set log [utl::redirectStringEnd]
    set misses [dict create]
    foreach line [split $log \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} [string trim $line] match pin limit]} {
            dict set misses $pin $limit
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 76 "unparsed slew report line: $line"
        }
    }
    return $misses
}

proc worst_load_slew {net} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc size_slew_drivers {margin} {
    for {set round 1} {$round <= 3} {incr round} {
        set drivers [dict create]
        dict for {pin limit} [slew_misses] {
            set net [get_nets -of_objects [get_pins $pin]]
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} {
                utl::warn FLW 77 "slew miss at $pin has no single cell driver"
                continue
            }
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [list $net $limit]
        }
        if {![dict size $drivers]} {
            return
        }
        set resized 0
        dict for {inst entry} $drivers {
            lassign $entry net limit
            set target [expr {$limit * (1.0 - $margin / 100.0)}]
            set master [get_property [get_cells $inst] ref_name]
            if {![regexp {^([A-Z0-9]+?)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} $master match kind vt]} {
                utl::warn FLW 78 "no larger cell for $inst ($master)"
                continue
            }
            set area [get_property [lindex [get_lib_cells */$master] 0] area]
            set candidates [dict create]
            foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
                set name [get_name $cell]
                if {![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name]} continue
                set barred 0
                foreach pattern $::env(DONT_USE) {
                    if {[string match $pattern $name]} {
                        set barred 1
                    }
                }
                if {!$barred && [get_property $cell area] > $area} {
                    dict set candidates $name [get_property $cell area]
                }
            }
            set chosen $master
            foreach {name size} [lsort -real -stride 2 -index 1 $candidates] {
                replace_cell $inst $name
                set chosen $name
                if {[worst_load_slew $net] <= $target} break
            }
            if {$chosen ne $master} {
                incr resized
                utl::info FLW 79 [format "%s %s to %s, worst load slew %.1f ps" $inst $master $chosen [worst_load_slew $net]]
            }
        }
        if {!$resized} {
            return
        }
    }
}
size_slew_drivers 10

# Setup by sizing, on the routed wires
#
# A move makes the resizer drop the extracted wires of the nets that it
# touches and judge them on wire-load models, so a gain is mostly seen
# where there is none. In the second round of route-05 one pin swap read as
# 23 ps and the next extraction gave back -22 ps. Sizing keeps every net's
# pins, so after each pass the extraction is read again and the next pass
# starts from the routed wires. Buffering, cloning and pin swaps would leave
# nets that the extraction no longer describes. On route-05's database the
# first round then read +0.2 ps against -5.2 ps at the next extraction
# (eco-09), where the pin swaps had given +0.2 against -26.0 ps.
proc size_for_setup {input} {
    global results
    for {set pass 1} {$pass <= 8} {incr pass} {
        set start [sta::worst_slack -max -corner slow]
        if {$start >= $::env(SETUP_MARGIN_PS)} {
            return
        }
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose \
            -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
            -repair_tns $::env(SETUP_REPAIR_PCT) -max_iterations $::env(ROUTE_SETUP_REPAIR_MOVES)
        foreach corner {slow fast} {
            read_spef -corner $corner $results/$input.spef
        }
        set reached [sta::worst_slack -max -corner slow]
        utl::info FLW 81 [format "setup pass %d from %.1f to %.1f ps on the routed wires" $pass $start $reached]
        if {$reached <= $start} {
            return
        }
    }
}
size_for_setup $input
hold_repair $::env(ECO_HOLD_MARGIN_PS)
foreach corner {slow fast} {
    read_spef -corner $corner $results/$input.spef
}
size_for_setup $input

# Only new and resized cells move: every other cell is locked while the
# placer makes room for them. A cell that only changed its threshold voltage
# keeps its place and its wires, since its pins are the same.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

set changed {}
set rewired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] || [footprint [lindex [dict get $routed $name] 1]] ne \
            [footprint [[$inst getMaster] getName]]} {
        lappend changed $inst
        continue
    }
    if {[lindex [dict get $routed $name] 3] ne [pin_nets $inst]} {
        lappend rewired $inst
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}

detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
        lassign [dict get $routed $name] location master status
        if {[$inst getLocation] ne $location && $inst ni $changed} {
            lappend changed $inst
        }
        $inst setPlacementStatus $status
    }
}

# Wires of every net whose pins changed or moved are routed again. A pin
# swap, a removed buffer or a moved load leaves a cell as it was but puts
# other nets on its pins, and the old wires would still end on them (the
# resizer swapped the inputs of two to four gates in each round of route-05),
# so the nets that such pins had before are routed again as well.
set names {}
foreach inst [concat $changed $rewired] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
        lappend names {*}[lindex [dict get $routed $name] 3]
    }
    lappend names {*}[pin_nets $inst]
}
dict for {name entry} $routed {
    if {[$block findInst $name] eq "NULL"} {
        lappend names {*}[lindex $entry 3]
    }
}
set nets [dict create]
foreach name [lsort -unique $names] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 71 "[llength $changed] cells new, resized or moved, [llength $rewired] with other nets on their pins;\
 [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $results/reports/congestion_$output.rpt

# The router does not resume from a routed database that an earlier session
# saved: on route-10's it stopped with DRT-1231 on scan-enable pins that its
# own session had joined away from their access points, and where those nets
# were cleared it did not converge around the wires that it kept (7,330
# faults after three attempts). From their guides, with only the clock nets
# keeping their wires, it reached no fault in a fresh session. So with
# ECO_ROUTE_SIGNALS set, every signal net loses its wires and is routed
# again, and the clock nets keep theirs, on which the balance above was
# measured.
if {$::env(ECO_ROUTE_SIGNALS)} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set nets [$net getName] $net
        }
    }
    utl::info FLW 90 "[dict size $nets] nets to route again, every signal net among them"
}

# With nothing changed the routed wires stand as they are.
if {[dict size $nets]} {
    # The router can stop with DRT-1231 on a pin of a cell that the round did
    # not touch, whose access a new neighbour took, and it can leave shorts
    # and spacing faults against wires that it does not rip up. The nets of
    # such a cell, or the nets that a fault names, lose their wires too, and
    # the route runs again.
    set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
    set report $results/reports/${output}_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {
            detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
        } message]
        set log [utl::redirectStringEnd]
        puts -nonewline $log
        set names {}
        if {$failed} {
            set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
            if {![llength $pins]} {
                utl::error FLW 72 "detailed route of the ECO failed: $message"
            }
            foreach {match pin} $pins {
                set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
                if {$inst eq "NULL"} {
                    utl::error FLW 73 "no instance for pin $pin"
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        lappend names [[$iterm getNet] getName]
                    }
                }
            }
        } else {
            set channel [open $report r]
            set faults [regexp -all -inline {violation type: [^\n]*\n\s*srcs: ([^\n]*)} [read $channel]]
            close $channel
            if {![llength $faults]} break
            foreach {match sources} $faults {
                foreach source [split [string trim $sources] { }] {
                    if {[string match net:* $source]} {
                        lappend names [string range $source 4 end]
                    }
                }
            }
        }
        if {$attempt == $::env(ECO_ROUTE_ATTEMPTS)} {
            utl::error FLW 75 "the ECO route still fails after $attempt attempts, see $report"
        }
        set cleared 0
        foreach name [lsort -unique $names] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        utl::info FLW 74 "route attempt $attempt left faults, $cleared nets are routed again"
    }
}
check_antennas -report_file $results/reports/${output}_antennas.txt

check_placement -verbose
global_connect
require_supplies $output
require_constrained $output

# Figures before the round, on the routed extraction, and after it, with
# the new nets on the placement estimate. The final stage extracts again.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $results/$input.spef
}
set after [figures after]
set report [open $results/reports/$output.txt w]
dict for {key value} $before {
    puts $report [format "%-24s %10s %10s" $key $value [dict get $after $key]]
}
close $report

save_stage $results/$output.odb
