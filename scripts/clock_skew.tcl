# Core clock skew over the register and SRAM clock pins on clk, at SS and FF

source flow/open.tcl

set odb $::env(SKEW_ODB)
set limit $::env(SKEW_LIMIT_PS)
set spef_slow $::env(SKEW_SPEF_SLOW)
set spef_fast $::env(SKEW_SPEF_FAST)
if {![file exists $odb]} {
    utl::error FLW 70 "no database $odb"
}
if {($spef_slow eq "") != ($spef_fast eq "")} {
    utl::error FLW 71 "give SKEW_SPEF_SLOW and SKEW_SPEF_FAST together"
}

# Views and propagated clocks
set ::clock_tree_built 1
open_stage $odb
set block [ord::get_db_block]
set failures {}

# Parasitics
#
# Without SPEF the clock wires are estimated on the tree's own layer, as the
# clock-tree stage does, so that both read the same figures.
if {$spef_slow ne ""} {
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
    set parasitics "SPEF $spef_slow (slow), $spef_fast (fast)"
} else {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
    set parasitics "placement estimate, no SPEF given, clock wires on $::env(CTS_WIRE_LAYER)"
}

set corners [sta::scenes]
foreach corner {slow fast} {
    if {$corner ni $corners} {
        lappend failures "corner $corner is not defined"
    }
}
if {![[sta::find_clock clk] is_propagated]} {
    lappend failures "clk is not propagated"
}

# Register clock pins
#
# Clock gates are skipped by the latency walk, because their clock pin drives
# another clock pin. Only flops are expected on clk.
set macro_masters [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macro_masters]
set register_pins {}
if {[dict exists $latencies clk]} {
    set register_pins [dict keys [dict get $latencies clk]]
}
set pins [dict create]
set counted [dict create]
foreach pin $register_pins {
    set name [sta::get_full_name $pin]
    set cell_name [[[$pin instance] cell] name]
    if {![regexp {^(DFF|SDF)} $cell_name]} {
        lappend failures "$name is a register on clk but not a flop ($cell_name)"
        continue
    }
    dict set pins $name $pin
    dict set counted [sta::sta_to_db_pin $pin] 1
}
set registers [dict size $pins]

# Flops on clk according to the netlist, so that none goes uncounted
set block_flops 0
set missing {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [clock_root $clock_pin] ne "clk"} continue
    incr block_flops
    if {![dict exists $counted $clock_pin]} { lappend missing [$inst getName]/CLK }
}
if {[llength $missing]} {
    lappend failures "[llength $missing] of $block_flops flops on clk have no arrival, first [lindex $missing 0]"
}

# SRAM clock pins
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set found 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set port [$pin liberty_port]
        if {$port eq "NULL" || ![get_property $port is_clock]} continue
        incr found
        set name [sta::get_full_name $pin]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk]} {
            lappend failures "$name has no clk arrival"
            continue
        }
        dict set pins $name $pin
    }
    if {$found != 1} {
        lappend failures "[$inst getName] has $found clock pins, expected 1"
    }
}
if {$macros != $::env(CTS_MACRO_SINKS)} {
    lappend failures "$macros macros, expected $::env(CTS_MACRO_SINKS)"
}
set macro_pins [expr {[dict size $pins] - $registers}]

# Tree
#
# Before the tree is built the port drives the sinks itself, and propagated
# arrivals over that one net say nothing about a tree.
set port_net [[$block findBTerm clk] getNet]
set on_port 0
dict for {name pin} $pins {
    if {[[sta::sta_to_db_pin $pin] getNet] eq $port_net} { incr on_port }
}
if {$on_port} {
    lappend failures "no clock tree: $on_port of [dict size $pins] clock pins are on the clk port's own net"
}

# Rise arrivals by corner
set arrivals [dict create]
dict for {name pin} $pins {
    dict set arrivals $name [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
}
set report {}
lappend report "database   $odb"
lappend report "parasitics $parasitics"
lappend report "pins       $registers registers ($block_flops flops on clk in the netlist), $macro_pins macros"
if {![dict size $pins]} {
    lappend failures "no clk arrivals found"
}
foreach corner {slow fast} {
    set low ""
    set high ""
    dict for {name times} $arrivals {
        if {![dict exists $times clk $corner]} {
            lappend failures "$name has no clk arrival at $corner"
            continue
        }
        set time [expr {[dict get $times clk $corner] * 1e12}]
        if {$low eq "" || $time < [lindex $low 0]} { set low [list $time $name] }
        if {$high eq "" || $time > [lindex $high 0]} { set high [list $time $name] }
    }
    if {$low eq ""} {
        lappend failures "no arrivals at $corner"
        continue
    }
    set skew [expr {[lindex $high 0] - [lindex $low 0]}]
    set verdict [expr {$skew <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        lappend failures [format "skew at %s is %.1f ps, above %s ps" $corner $skew $limit]
    }
    lappend report [format "%-4s %-5s min %.1f ps, max %.1f ps, skew %.1f ps (limit %s ps)" \
        $verdict $corner [lindex $low 0] [lindex $high 0] $skew $limit]
    lappend report "           earliest [lindex $low 1]"
    lappend report "           latest   [lindex $high 1]"
}

foreach failure $failures {
    lappend report "FAIL $failure"
}
lappend report [expr {[llength $failures] ? "clock skew check FAILED" : "clock skew check passed"}]
set channel [open $results/reports/clock_skew.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {[llength $failures]} {
    exit 1
}
