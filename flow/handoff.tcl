# Abstract LEF of the block, and the checks of the hand-off views

source flow/open.tcl

set folder $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
open_stage $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Abstract
#
# Every layer that the block uses is one obstruction over the whole block.
# Its routing and power grid occupy M1 to M7, the reduced stack has nothing
# above M7, and the SPEF and models assume no foreign wire over the block,
# so the top routes around it.
set lef $folder/$name.lef
write_abstract_lef -bloat_occupied_layers $lef

set failures {}
set lines {}
proc fail {message} {
    lappend ::failures $message
    lappend ::lines "FAIL $message"
}
proc note {message} {
    lappend ::lines $message
}

# Netlist ports
#
# write_verilog declares one port a line, buses as [msb:lsb].
proc netlist_ports {file module} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "module $module " $text]
    set end [string first endmodule $text $start]
    if {$start < 0 || $end < 0} {
        return {}
    }
    set ports [dict create]
    set pattern {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;}
    foreach {-> direction msb lsb port} [regexp -all -inline -line $pattern [string range $text $start $end]] {
        if {$msb eq ""} {
            dict set ports $port $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            dict set ports $port\[$bit\] $direction
        }
    }
    return $ports
}

set netlist $folder/$name.v
set ports [netlist_ports $netlist $name]
if {![dict size $ports]} {
    fail "$netlist has no module $name with ports"
}
note "netlist $netlist: [dict size $ports] ports"

set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies [$bterm getName] [$bterm getSigType]
    }
}

# Abstract: outline, macros, pins and obstructions
set pins [dict create]
set obstructed {}
set size {}
set channel [open $lef]
set section ""
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        PIN {
            set section pin
            set pin [lindex $words 1]
            dict set pins $pin {direction "" use "" shapes {}}
        }
        OBS { set section obs }
        DIRECTION { if {$section eq "pin"} { dict set pins $pin direction [lindex $words 1] } }
        USE { if {$section eq "pin"} { dict set pins $pin use [lindex $words 1] } }
        LAYER { set layer [lindex $words 1]; if {$section eq "obs"} { lappend obstructed $layer } }
        RECT {
            if {$section eq "pin"} {
                dict with pins $pin { lappend shapes [list $layer {*}[lrange $words 1 4]] }
            }
        }
        END { if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" } }
    }
}
close $channel

set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
    fail "abstract size '$size' is not the die, $width by $height um"
}
note [format "abstract %s: %s by %s um" $lef {*}$size]

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] lies outside the outline"
    }
}
set expected [llength $::env(MACRO_ROW)]
if {$macros != $expected} {
    fail "the outline holds $macros macros, not $expected"
}
note "macros inside the outline: $macros"

set edge_layers [list $::env(PIN_LAYER_H) $::env(PIN_LAYER_V)]
set signal_pins 0
dict for {pin fields} $pins {
    if {[dict exists $supplies $pin]} {
        if {[dict get $fields use] ne [dict get $supplies $pin]} {
            fail "supply pin $pin has USE [dict get $fields use]"
        }
        continue
    }
    incr signal_pins
    if {![dict exists $ports $pin]} {
        fail "abstract pin $pin is not a netlist port"
        continue
    }
    if {[string toupper [dict get $ports $pin]] ne [dict get $fields direction]} {
        fail "abstract pin $pin is [dict get $fields direction], the netlist has [dict get $ports $pin]"
    }
    set on_edge 0
    foreach shape [dict get $fields shapes] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer in $edge_layers && ($x0 <= 0 || $y0 <= 0 || abs($x1 - $width) < 0.001 || abs($y1 - $height) < 0.001)} {
            set on_edge 1
        }
    }
    if {!$on_edge} {
        fail "abstract pin $pin has no shape on the outline on [join $edge_layers { or }]"
    }
}
foreach port [dict keys $ports] {
    if {![dict exists $pins $port]} {
        fail "netlist port $port has no abstract pin"
    }
}
foreach supply [dict keys $supplies] {
    if {![dict exists $pins $supply]} {
        fail "supply $supply has no abstract pin"
    }
}
note "abstract pins: $signal_pins signal, [expr {[dict size $pins] - $signal_pins}] supply"

set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set covered {}
foreach layer $routing_layers {
    if {$layer in $obstructed} {
        lappend covered $layer
    } else {
        fail "abstract has no obstruction on $layer"
    }
}
note "obstructed routing layers: $covered"

# Timing models: ports and arcs
#
# A port may go without arcs only if nothing in the block reads it, or if
# it is constant in the functional mode (case analysis or a tie cell).
proc untimed_reason {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        return "no load"
    }
    set pin [sta::find_pin $port]
    if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        return "constant [sta::pin_sim_logic_value $pin]"
    }
    return ""
}

# Clock-to-output of each output at the smallest load, from the model text
proc clock_to_output {file} {
    set delays [dict create]
    set channel [open $file]
    set pin ""
    set edge 0
    set table 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set edge 0
        } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
            set edge [expr {$type eq "rising_edge"}]
        } elseif {$edge && [regexp {^\s*cell_(rise|fall)\(} $line]} {
            set table 1
        } elseif {$table && [regexp {^\s*values\("([-0-9.]+)} $line -> value]} {
            if {![dict exists $delays $pin] || $value > [dict get $delays $pin]} {
                dict set delays $pin $value
            }
            set table 0
        }
    }
    close $channel
    return $delays
}

set untimed [dict create]
set timed [dict create]
foreach corner {ss ff} {
    set file $folder/${name}_$corner.lib
    if {[catch {read_liberty -corner [dict get {ss slow ff fast} $corner] $file} message]} {
        fail "$file does not read: $message"
        continue
    }
    set library [sta::find_liberty ${name}_$corner]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $name]}]
    if {$cell eq "NULL"} {
        fail "$file has no library ${name}_$corner with cell $name"
        continue
    }

    set model_ports [dict create]
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set bits [list $port]
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [$members next]
            }
            $members finish
        }
        foreach bit $bits {
            if {![dict exists $supplies [$bit name]]} {
                dict set model_ports [$bit name] [sta::liberty_port_direction $bit]
            }
        }
    }
    $iterator finish
    foreach port [dict keys $ports] {
        if {![dict exists $model_ports $port]} {
            fail "$corner model has no pin $port"
        } elseif {[dict get $model_ports $port] ne [dict get $ports $port]} {
            fail "$corner model pin $port is [dict get $model_ports $port], the netlist has [dict get $ports $port]"
        }
    }
    foreach port [dict keys $model_ports] {
        if {![dict exists $ports $port]} {
            fail "$corner model pin $port is not a netlist port"
        }
    }

    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        dict incr arcs $role
        set ends [list [$arc_set to]]
        if {[$arc_set from] ne "NULL"} {
            lappend ends [$arc_set from]
        }
        foreach end $ends {
            dict set timed $corner [$end name] 1
        }
    }
    note "$corner model $file: [dict size $model_ports] signal pins, arcs [join [lmap {role count} $arcs {string cat "$role $count"}] {, }]"
    foreach port [dict keys $ports] {
        if {[dict exists $timed $corner $port]} continue
        set reason [untimed_reason $port]
        if {$reason eq ""} {
            fail "$corner model has no arc on $port"
        } else {
            dict set untimed $port $reason
        }
    }
}
dict for {port reason} $untimed {
    note "untimed port $port: $reason"
}

# Corners
#
# The cells are close to twice as fast at FF. An output within a tenth of
# its SS figure means that the FF model took the slow clock arrival.
set fast_ratio 0.9
set slow [clock_to_output $folder/${name}_ss.lib]
set fast [clock_to_output $folder/${name}_ff.lib]
set outputs [lsort [dict keys [dict filter $ports value output]]]
set slower 0
foreach port $outputs {
    if {![dict exists $slow $port] || ![dict exists $fast $port]} {
        if {![dict exists $untimed $port]} {
            fail "output $port has no clock-to-output arc in both models"
        }
        continue
    }
    if {[dict get $fast $port] > $fast_ratio * [dict get $slow $port]} {
        fail "output $port clock-to-output is [dict get $fast $port] ps at FF against [dict get $slow $port] ps at SS"
    } else {
        incr slower
    }
}
if {[dict size $slow] && [dict size $fast]} {
    note [format "clock-to-output at the smallest load: SS %.1f to %.1f ps, FF %.1f to %.1f ps, FF below %.0f%% of SS on %d of %d outputs" \
        [tcl::mathfunc::min {*}[dict values $slow]] [tcl::mathfunc::max {*}[dict values $slow]] \
        [tcl::mathfunc::min {*}[dict values $fast]] [tcl::mathfunc::max {*}[dict values $fast]] [expr {100 * $fast_ratio}] $slower [llength $outputs]]
}

# Report
set parasitics [expr {$::env(HANDOFF_SPEF) eq "" ? "placement estimate, no SPEF" : "SPEF $::env(HANDOFF_SPEF)"}]
set report $::results/reports/handoff.txt
set channel [open $report w]
puts $channel "database $::env(HANDOFF_ODB)"
puts $channel "model parasitics: $parasitics"
puts $channel [join $lines \n]
puts $channel "[llength $failures] failures"
close $channel
if {[llength $failures]} {
    utl::error FLW 110 "[llength $failures] hand-off checks failed, first: [lindex $failures 0]; see $report"
}
