# Setup slack at SS at the enable pin of chosen clock gates and their clones

source flow/open.tcl
set odb $::env(ENABLE_ODB)
if {![file exists $odb]} {
    utl::error FLW 95 "no database $odb"
}
set ::clock_tree_built 1
open_stage $odb
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

set limit $::env(ENABLE_LIMIT_PS)
set failed 0
puts [format "%-40s %6s %10s" gate cells "worst ps"]
foreach pattern $::env(ENABLE_GATES) {
    set worst ""
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
        incr count
        set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {!$count} {
        utl::error FLW 96 "no clock gate matches $pattern"
    }
    puts [format "%-40s %6d %10.1f" $pattern $count $worst]
    if {$worst < $limit} {
        incr failed
    }
}
if {$failed} {
    utl::error FLW 97 "$failed gate groups have less than $limit ps of enable slack"
}
