# SLVT share of the standard cells

source flow/open.tcl

set odb $::env(SLVT_ODB)
set limit $::env(SLVT_LIMIT_PCT)
if {![file exists $odb]} {
    utl::error FLW 72 "no database $odb"
}
read_db $odb
set block [ord::get_db_block]

# Physical-only cells carry a threshold suffix but no logic, so they are left
# out of the count: taps, fillers and decaps.
set physical_only {TAPCELL_ASAP7_75t_* TAPCELL_WITH_FILLER_ASAP7_75t_* FILLER_ASAP7_75t_*
    FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
set flavours {SL SLVT R RVT L LVT}

set counts [dict create LVT 0 RVT 0 SLVT 0]
set excluded [dict create]
set unknown [dict create]
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set physical 0
    foreach pattern $physical_only {
        if {[string match $pattern $name]} {
            set physical 1
            break
        }
    }
    if {$physical} {
        dict incr excluded $name
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|R|L)$} $name -> suffix]} {
        dict incr counts [dict get $flavours $suffix]
    } else {
        dict incr unknown $name
    }
}

set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
set report {}
lappend report "database  $odb"
lappend report "excluded  $macros macros"
dict for {name count} $excluded {
    lappend report [format "          %d %s" $count $name]
}
lappend report "cells     $cells"
foreach flavour {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    set share [expr {$cells ? 100.0 * $count / $cells : 0.0}]
    lappend report [format "  %-5s %7d  %6.2f%%" $flavour $count $share]
}

set failures {}
if {!$cells} {
    lappend failures "no standard cells counted"
} else {
    set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
    if {$share > $limit} {
        lappend failures [format "SLVT share %.2f%% is above %s%%" $share $limit]
    }
}
dict for {name count} $unknown {
    lappend failures "$name has no threshold suffix ($count instances)"
}
foreach failure $failures {
    lappend report "FAIL $failure"
}
lappend report [expr {[llength $failures] ? "SLVT check FAILED" : "SLVT check passed, limit $limit%"}]
set channel [open $results/reports/slvt.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {[llength $failures]} {
    exit 1
}
