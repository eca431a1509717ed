# Abstract LEF of the block, and the checks of the hand-off views

source flow/open.tcl

set folder $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
open_stage $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set um {format %.3f}

set failures {}
set lines {}
proc fail {message} {
    lappend ::failures $message
    lappend ::lines "FAIL $message"
}
proc note {message} {
    lappend ::lines $message
}

set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies [$bterm getName] [$bterm getSigType]
    }
}

# Package feed points
set sources $::env(HANDOFF_SOURCES)
set feed_points {}
if {[catch {exec $::env(PYTHON) scripts/handoff_feed_points.py $sources 2>@1} output]} {
    fail "no feed points from $sources: $output"
} else {
    foreach line [split [string trim $output] \n] {
        if {![regexp {^(\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> net layer x y]} {
            fail "feed point line '$line' of $sources does not parse"
            continue
        }
        lappend feed_points [list $net $layer $x $y]
    }
}

# Supply port shapes
#
# Each feed point becomes a square of its strap's width on the strap under
# it. A point with no strap of its net under it gets no shape, which the
# feed point check below reports.
set feed_shapes [dict create]
foreach point $feed_points {
    lassign $point net layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set shape {}
    set net_object [$block findNet $net]
    if {$net_object ne "NULL"} {
        foreach swire [$net_object getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                if {$px < [$wire xMin] || $px > [$wire xMax] || $py < [$wire yMin] || $py > [$wire yMax]} continue
                set dx [expr {[$wire xMax] - [$wire xMin]}]
                set dy [expr {[$wire yMax] - [$wire yMin]}]
                if {$dx <= $dy} {
                    set shape [list [$wire xMin] [expr {$py - $dx / 2}] [$wire xMax] [expr {$py + $dx / 2}]]
                } else {
                    set shape [list [expr {$px - $dy / 2}] [$wire yMin] [expr {$px + $dy / 2}] [$wire yMax]]
                }
                break
            }
            if {[llength $shape]} break
        }
    }
    if {[llength $shape]} {
        dict lappend feed_shapes $net [list $layer {*}[lmap value $shape {{*}$um [expr {$value / double($dbu)}]}]]
    } else {
        note "no $net strap on $layer under the feed point $x $y"
    }
}

# Abstract
#
# Every routing layer is one obstruction over the whole outline. The
# block's routing and power grid occupy M1 to M7, the reduced stack has
# nothing above M7, and the SPEF and models assume no foreign wire over the
# block, so the top routes around it. write_abstract_lef bloats each layer
# to the extent of its shapes only, which leaves the east margin open, so
# each obstruction is widened to the die.
#
# write_abstract_lef gives VDD and VSS every M7 strap over its whole length.
# The supply pins carry the feed points instead, where the package bumps
# land and where the IR drop analysis fed the grid.
set abstract $::results/handoff_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set outline "RECT  0 0 [{*}$um $width] [{*}$um $height] ;"
set lef $folder/$name.lef
set input [open $abstract]
set output [open $lef w]
set section ""
set skipping 0
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN { set section pin; set pin [lindex $words 1] }
        OBS { set section obs }
        LAYER { set layer [lindex $words 1]; set first_rect 1 }
        PORT {
            if {$section eq "pin" && [dict exists $supplies $pin]} {
                set skipping 1
                continue
            }
        }
        RECT {
            if {$section eq "obs" && $layer in $routing_layers} {
                if {$first_rect} {
                    puts $output "     $outline"
                }
                set first_rect 0
                continue
            }
        }
        END {
            if {$section eq "pin" && [lindex $words 1] eq $pin} {
                if {$skipping} {
                    set current_layer ""
                    puts $output "    PORT"
                    foreach shape [expr {[dict exists $feed_shapes $pin] ? [dict get $feed_shapes $pin] : {}}] {
                        lassign $shape shape_layer x0 y0 x1 y1
                        if {$shape_layer ne $current_layer} {
                            puts $output "      LAYER $shape_layer ;"
                            set current_layer $shape_layer
                        }
                        puts $output "        RECT  $x0 $y0 $x1 $y1 ;"
                    }
                    puts $output "    END"
                }
                set section ""
                set skipping 0
            }
        }
    }
    if {!$skipping} {
        puts $output $line
    }
}
close $input
close $output
file delete $abstract
utl::info FLW 111 "wrote $lef"

# Layout
set gds $folder/$name.gds
if {![file exists $gds] || [catch {exec cmp -s $gds $::env(HANDOFF_GDS)}]} {
    fail "$gds is missing or differs from $::env(HANDOFF_GDS)"
}
set layer_map $::env(PLATFORM_DIR)/KLayout/asap7.lyt
set failed [catch {exec $::env(PYTHON) scripts/check_gds_layers.py $gds --top $name --map $layer_map 2>@1} output]
foreach line [split [string trim $output] \n] {
    if {[regexp {^FAIL (.*)} $line -> message]} {
        fail "layout: $message"
    } else {
        note "layout $line"
    }
}
if {$failed && ![string match "*FAIL *" $output]} {
    fail "layout check did not run: $output"
}

# Netlists: ports, and instances by master
#
# write_verilog declares one port a line, buses as [msb:lsb], and one
# instance a statement that starts with its master on a line of its own.
proc read_netlist {file module} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "module $module " $text]
    set end [string first endmodule $text $start]
    if {$start < 0 || $end < 0} {
        return {}
    }
    set text [string range $text $start $end]
    set ports [dict create]
    set pattern {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;}
    foreach {-> direction msb lsb port} [regexp -all -inline -line $pattern $text] {
        if {$msb eq ""} {
            dict set ports $port $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            dict set ports $port\[$bit\] $direction
        }
    }
    set masters [dict create]
    foreach {-> master} [regexp -all -inline -line {^\s+([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
        dict incr masters $master
    }
    return [dict create ports $ports masters $masters]
}

set database_masters [dict create]
foreach inst [$block getInsts] {
    dict incr database_masters [[$inst getMaster] getName]
}
set physical_masters {}
foreach master [dict keys $database_masters] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical_masters $master
    }
}
set logical_masters [dict remove $database_masters {*}$physical_masters]

proc compare_masters {label counts expected} {
    set differences 0
    foreach master [lsort -unique [concat [dict keys $counts] [dict keys $expected]]] {
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        if {$have != $want} {
            if {[incr differences] <= 5} {
                fail "$label has $have instances of $master, the database $want"
            }
        }
    }
    if {$differences > 5} {
        fail "$label differs from the database in [expr {$differences - 5}] more masters"
    }
}
proc instance_count {counts} {
    return [tcl::mathop::+ 0 {*}[dict values $counts]]
}

set netlist $folder/$name.v
set physical_netlist $folder/${name}_physical.v
set flow_netlist $::env(HANDOFF_NETLIST)
set ports {}
foreach {file expected} [list $netlist $logical_masters $physical_netlist $database_masters $flow_netlist $database_masters] {
    set parsed [read_netlist $file $name]
    if {![dict size $parsed] || ![dict size [dict get $parsed ports]]} {
        fail "$file has no module $name with ports"
        continue
    }
    set file_ports [dict get $parsed ports]
    if {$file eq $netlist} {
        set ports $file_ports
    } elseif {[lsort -stride 2 -index 0 $file_ports] ne [lsort -stride 2 -index 0 $ports]} {
        fail "$file has other ports than $netlist"
    }
    compare_masters $file [dict get $parsed masters] $expected
    note "netlist $file: [dict size $file_ports] ports, [instance_count [dict get $parsed masters]] instances"
}
note "database: [instance_count $database_masters] instances, [instance_count [dict filter $database_masters key {*}$physical_masters]] of them taps, fillers and decaps ([llength $physical_masters] masters without a signal pin)"

# Abstract: outline, macros, pins and obstructions
set pins [dict create]
set obstructions [dict create]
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
        LAYER { set layer [lindex $words 1] }
        RECT {
            set rect [lrange $words 1 4]
            if {$section eq "pin"} {
                dict with pins $pin { lappend shapes [list $layer {*}$rect] }
            } elseif {$section eq "obs"} {
                dict lappend obstructions $layer $rect
            }
        }
        END { if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" } }
    }
}
close $channel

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

# Feed points on the supply pins
set covered_points [dict create]
foreach point $feed_points {
    lassign $point net layer x y
    set owners {}
    dict for {pin fields} $pins {
        foreach shape [dict get $fields shapes] {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend owners $pin
                break
            }
        }
    }
    if {$net ni $owners} {
        fail "feed point $net $layer $x $y has no $net port shape on $layer"
    } elseif {[llength $owners] > 1} {
        fail "feed point $net $layer $x $y lies on pins [join $owners {, }]"
    } else {
        dict incr covered_points $net
    }
}
foreach supply [dict keys $supplies] {
    set count [expr {[dict exists $covered_points $supply] ? [dict get $covered_points $supply] : 0}]
    set shapes [expr {[dict exists $pins $supply] ? [llength [dict get $pins $supply shapes]] : 0}]
    if {!$count} {
        fail "supply pin $supply covers no feed point"
    }
    note "supply pin $supply: $shapes port shapes, on $count feed points of $sources"
}

set covered {}
foreach layer $routing_layers {
    set whole 0
    foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width - 0.001 && $y1 >= $height - 0.001} {
            set whole 1
        }
    }
    if {$whole} {
        lappend covered $layer
    } else {
        fail "abstract obstruction on $layer does not cover the die"
    }
}
note "routing layers obstructed over the die: $covered"

# Timing models: ports, arcs and operating conditions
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
    if {![file exists $file]} {
        return $delays
    }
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

set corner_libs [dict create ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)]
set untimed [dict create]
set timed [dict create]
set corners $::env(HANDOFF_CORNERS)
foreach corner $corners {
    # The session times the slow and fast corners only. The TT views go into
    # the slow one, where nothing is timed after this point.
    set scene [expr {$corner eq "ff" ? "fast" : "slow"}]
    set file $folder/${name}_$corner.lib
    if {[catch {read_liberty -corner $scene $file} message]} {
        fail "$file does not read: $message"
        continue
    }
    set library [sta::find_liberty ${name}_$corner]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $name]}]
    if {$cell eq "NULL"} {
        fail "$file has no library ${name}_$corner with cell $name"
        continue
    }

    set kit_file [lindex [dict get $corner_libs $corner] 0]
    set kit_name [regsub {\.lib(\.gz)?$} [file tail $kit_file] ""]
    if {[sta::find_liberty $kit_name] eq "NULL"} {
        read_liberty -corner $scene $kit_file
    }
    set kit_conditions [[sta::find_liberty $kit_name] default_operating_conditions]
    set conditions [$library default_operating_conditions]
    set pvt {}
    if {$kit_conditions eq "NULL"} {
        fail "$kit_name has no default operating conditions"
    } else {
        set pvt [lmap property {process voltage temperature} {format %g [$kit_conditions $property]}]
    }
    if {$conditions eq "NULL"} {
        fail "$corner model has no default operating conditions"
    } elseif {[lmap property {process voltage temperature} {format %g [$conditions $property]}] ne $pvt} {
        fail "$corner model operating conditions [lmap property {process voltage temperature} {format %g [$conditions $property]}] are not those of $kit_name, $pvt"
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
    note "$corner model $file: process, voltage, temperature $pvt; [dict size $model_ports] signal pins, arcs [join [lmap {role count} $arcs {string cat "$role $count"}] {, }]"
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
foreach corner $corners {
    dict set delays $corner [clock_to_output $folder/${name}_$corner.lib]
}
set outputs [lsort [dict keys [dict filter $ports value output]]]
set ordered 0
foreach port $outputs {
    set values [lmap corner {ss tt ff} {
        expr {[dict exists $delays $corner $port] ? [dict get $delays $corner $port] : ""}
    }]
    lassign $values slow typical fast
    if {"" in $values} {
        if {![dict exists $untimed $port]} {
            fail "output $port lacks a clock-to-output arc in a model"
        }
        continue
    }
    if {$fast > $fast_ratio * $slow || $typical > $slow || $typical < $fast} {
        fail "output $port clock-to-output is $slow ps at SS, $typical ps at TT, $fast ps at FF"
    } else {
        incr ordered
    }
}
set ranges {}
foreach corner {ss tt ff} {
    set values [dict values [dict get $delays $corner]]
    if {[llength $values]} {
        lappend ranges [format "%s %.1f to %.1f ps" [string toupper $corner] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
note "clock-to-output at the smallest load: [join $ranges {, }]; FF below [expr {round(100 * $fast_ratio)}]% of SS and TT between them on $ordered of [llength $outputs] outputs"

# Constraints of each mode, read back in plain OpenSTA on the hand-off netlist
foreach mode $::env(HANDOFF_MODES) {
    set sdc $folder/${name}_$mode.sdc
    if {![file exists $sdc] || [file size $sdc] == 0} {
        fail "$sdc is missing or empty"
        continue
    }
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set clock_sources [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]} $text]
    set clock_sources [lmap {-> port} $clock_sources {set port}]
    set delayed [dict create]
    foreach {-> kind port} [regexp -all -inline -line {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $text] {
        dict set delayed $port $kind
    }
    set undelayed {}
    dict for {port direction} $ports {
        if {$port ni $clock_sources && (![dict exists $delayed $port] || [dict get $delayed $port] ne $direction)} {
            lappend undelayed $port
        }
    }

    set ::env(HANDOFF_READ_SDC) $sdc
    set ::env(HANDOFF_READ_NETLIST) $netlist
    set failed [catch {exec sta -no_init -exit flow/handoff_sdc_read.tcl 2>@1} output]
    set summary 0
    foreach line [split $output \n] {
        if {[regexp {^FAIL (.*)} $line -> message] || [regexp {^((Warning|Error).*)} $line -> message]} {
            fail "$mode constraints: $message"
        } elseif {[regexp {^(clocks|constant ports|check_setup): } $line]} {
            note "$mode constraints $line"
            incr summary
        }
    }
    if {$failed || $summary != 3} {
        fail "$sdc did not read back in OpenSTA: [lindex [split [string trim $output] \n] end]"
    }
    note "$mode constraints $sdc: [llength [split [string trim $text] \n]] lines, read back on $netlist"
    note "$mode constraints: clock sources [join $clock_sources], delays on [dict size $delayed] ports[expr {[llength $undelayed] ? ", none on [join [lsort $undelayed]]" : ""}]"
}

# Extraction
set spef $folder/$name.spef
if {![file exists $spef] || [catch {exec cmp -s $spef $::env(HANDOFF_SPEF)}]} {
    fail "$spef is missing or differs from $::env(HANDOFF_SPEF)"
} else {
    set channel [open $spef]
    set header [read $channel 2000]
    close $channel
    if {![regexp "\\*DESIGN \"$name\"" $header]} {
        fail "$spef is not an extraction of $name"
    }
}
note "extraction $spef: the kit has one extraction rule set, so this one SPEF serves SS, TT and FF, and every model took its wires from it"

# Nothing else in the folder
set views [list $name.gds $name.lef $name.v ${name}_physical.v $name.spef]
foreach mode $::env(HANDOFF_MODES) {
    lappend views ${name}_$mode.sdc
}
foreach corner $corners {
    lappend views ${name}_$corner.lib
}
foreach file [glob -nocomplain -directory $folder -tails *] {
    if {$file ni $views} {
        fail "$folder holds $file, which is no hand-off view"
    }
}

# Report
set report $::results/reports/handoff.txt
set channel [open $report w]
puts $channel "database $::env(HANDOFF_ODB)"
puts $channel "views in $folder: [join $views {, }]"
puts $channel [join $lines \n]
puts $channel "[llength $failures] failures"
close $channel
if {[llength $failures]} {
    puts [join [lmap failure $failures {string cat "FAIL " $failure}] \n]
    utl::error FLW 110 "[llength $failures] hand-off checks failed, first: [lindex $failures 0]; see $report"
}
