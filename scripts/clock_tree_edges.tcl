# Edges of the clk tree, driver to load, by the level of the driver

source flow/open.tcl
set odb $::env(TREE_ODB)
if {![file exists $odb]} {
    utl::error FLW 98 "no database $odb"
}
read_views
read_db $odb
set block [ord::get_db_block]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc level_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clk_(root|trunk|centre|arm|region|sub|branch|leaf|macro|reg)} $name -> level]} {
        return $level
    }
    if {[string match clkdelay* $name]} { return delay }
    if {[string match ICG* $master]} { return gate }
    return ""
}

# Walk from the clock port through every tree cell and gate
set out [open $::env(TREE_EDGES) w]
set bterm [$block findBTerm clk]
set frontier [list [list [centre [[lindex [$bterm getBPins] 0] getBBox]] root [$bterm getNet]]]
set edges 0
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry from level net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set to [centre [$inst getBBox]]
            set kind [level_of $inst]
            if {$kind eq ""} {
                set kind [expr {[[$inst getMaster] isBlock] ? "macro_pin" : "register"}]
            }
            puts $out "$level $kind [lindex $from 0] [lindex $from 1] [lindex $to 0] [lindex $to 1]"
            incr edges
            if {$kind ni {register macro_pin}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list $to $kind [$output getNet]]
                    }
                }
            }
        }
    }
    set frontier $next
}
close $out
if {$edges < 1000} {
    utl::error FLW 99 "only $edges clock edges found below clk"
}
utl::info FLW 100 "wrote $edges clock edges to $::env(TREE_EDGES)"
