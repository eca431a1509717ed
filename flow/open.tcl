# Session set-up and guards shared by the OpenROAD stages

set results $::env(RESULTS)
file mkdir $results/reports

proc read_views {} {
    set_thread_count $::env(THREADS)
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }

    # The kit's Liberty has timing groups on output pins, and its fast RVT
    # SIMPLE library is a later release whose XOR and half-adder arcs are
    # grouped differently. Neither changes a delay.
    suppress_message STA 1212
    suppress_message STA 1111

    # The macros have one typical view, read for both corners.
    suppress_message STA 1140

    # Standard cells first, so that the session keeps their ps and fF.
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

proc open_stage {input} {
    read_views
    if {[file extension $input] eq ".v"} {
        read_verilog $input
        link_design $::env(DESIGN_NAME)
    } else {
        read_db $input
        set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
    }
    read_constraints
    source $::env(LAYER_RC)
    lassign $::env(SIGNAL_WIRE_RC) resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    set_dont_use $::env(DONT_USE)
}

# Every warning from the SDC stops the flow, so that a constraint that matches
# nothing, or a port that went away, is never dropped silently.
proc read_constraints {} {
    set sdc $::env(SDC_FILE)
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        utl::error FLW 1 "$sdc: $message"
    }
    set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
    if {[llength $warnings]} {
        utl::error FLW 2 "$sdc gives [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# Unconstrained endpoints, unclocked registers, loops and the like stop the flow.
proc require_constrained {stage} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [utl::redirectStringEnd]
    set report $::results/reports/${stage}_check_setup.txt
    set channel [open $report w]
    puts -nonewline $channel $log
    close $channel
    if {[string trim $log] ne ""} {
        puts $log
        utl::error FLW 3 "check_setup is not clean after $stage, see $report"
    }
}

# repair_design skips a net that case analysis holds constant, which would
# leave scan_en and test_mode unbuffered, and after the tree the gate clones
# load the scan enable nets with their SE pins. The case analysis is lifted
# while the nets are built and the constraints are then read again. Neither
# net carries a timed path in the mode that holds it constant.
proc repair_test_nets {parasitics} {
    foreach port {scan_en test_mode} {
        unset_case_analysis [get_ports $port]
    }
    {*}$parasitics
    repair_design
    read_constraints
}

# Hold repair at the fast corner. The kit's hold buffers (HB1xp67 to
# HB4xp67) fall under the platform's bar on fractional drives, which is
# there for routing density. One of them does the work of several plain
# buffers, so they are freed for hold repair alone. Before extraction a hold
# buffer must leave its path some setup slack, since routing can still take it.
proc hold_repair {margin {setup_margin 0}} {
    set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
    set_dont_use $hold_cells
}

proc save_stage {file} {
    write_db $file
    utl::info FLW 4 "wrote $file"
}

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The scan flop that replaces a plain flop of the same drive and threshold,
# or NULL. SDFH has only QN, like DFFHQN, so the swap keeps the polarity.
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
        return NULL
    }
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# Every supply pin on its net, and each net in one piece
proc require_supplies {stage} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                utl::error FLW 30 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    set options {}
    if {$stage eq "floorplan"} { set options -floorplanning }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options -error_file $::results/reports/${stage}_grid_$net.rpt
    }
}

# Pins
#
# Lookup ports face the load-store side on the north edge over the centre,
# walk, descriptor and invalidation ports face the L2 side on the south edge,
# and the register port, clocks, resets and scan sit on the west edge, with
# clk at mid-height. The east edge has none.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc place_io {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set north [ports_matching $::env(PINS_NORTH)]
    set south [ports_matching $::env(PINS_SOUTH)]
    set west [ports_matching $::env(PINS_WEST)]
    set sided [expr {[llength $north] + [llength $south] + [llength $west]}]
    set signals [llength [ports_matching *]]
    if {$sided != $signals || [llength [lsort -unique [concat $north $south $west]]] != $signals} {
        utl::error FLW 15 "pin sides name $sided ports, the design has $signals"
    }

    set half [expr {$::env(PIN_SPAN_NORTH) / 2.0}]
    set_io_pin_constraint -pin_names $north -region top:[expr {$middle - $half}]-[expr {$middle + $half}]
    set half [expr {$::env(PIN_SPAN_SOUTH) / 2.0}]
    set_io_pin_constraint -pin_names $south -region bottom:[expr {$middle - $half}]-[expr {$middle + $half}]
    set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $west clk] -region left:*
    place_pin -pin_name clk -layer $::env(PIN_LAYER_H) -force_to_die_boundary \
        -location [list [expr {[$die xMin] / double($dbu)}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
    place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) \
        -exclude right:* -corner_avoidance 2 -min_distance 4 -min_distance_in_tracks
}

# Netlist walks for the scan stitch and its check
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set iterm [input_of $inst]
        } else {
            return ""
        }
    }
    return ""
}

# A flop may end a chain unless it takes data from another domain within a
# few gates of its D pin, as a synchronizer's first stage does, or takes a
# port through buffers only.
proc may_end_chain {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set through_buffers 1
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[llength [$net getBTerms]]} {
                if {$through_buffers} { return 0 }
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[is_flop $source]} {
                if {[clock_root [$source findITerm CLK]] ne $domain} { return 0 }
                continue
            }
            if {![is_buffer $source]} { set through_buffers 0 }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set frontier $next
    }
    return 1
}
