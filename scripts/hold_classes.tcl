# Hold buffers of a database by the pin class that they end on: macro
# inputs, scan inputs of flops, or data (a report, not a check)
#
# A hold buffer's class is that of the first pin past the chain of buffers
# that it belongs to. Buffers whose chains end on pins of more than one class
# count once for each.

source flow/open.tcl
set odb $::env(HOLD_ODB)
if {![file exists $odb]} {
    utl::error FLW 90 "no file $odb"
}
read_views
read_db $odb

set block [ord::get_db_block]
set prefix $::env(HOLD_PREFIX)

proc end_classes {net seen} {
    set classes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend classes macro
        } elseif {[is_buffer $inst]} {
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend classes {*}[end_classes $output $seen]
            }
        } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend classes scan
        } else {
            lappend classes data
        }
    }
    return [lsort -unique $classes]
}

set counts [dict create macro 0 scan 0 data 0 open 0]
set total 0
foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    incr total
    set output [[$inst findITerm Y] getNet]
    set classes {}
    if {$output ne "NULL"} {
        set classes [end_classes $output [dict create [$inst getName] 1]]
    }
    if {![llength $classes]} {
        set classes open
    }
    foreach class $classes {
        dict incr counts $class
    }
}
if {!$total} {
    utl::error FLW 91 "no cell named $prefix* in $odb"
}
puts [format "%-28s %s" database $odb]
puts [format "%-28s %d" "hold buffers" $total]
dict for {class count} $counts {
    puts [format "  ending on %-17s %d" $class $count]
}
