# Liberty model of the block at one corner

source flow/open.tcl

set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_LIB)
set spef $::env(HANDOFF_SPEF)
switch $corner {
    ss { set cell_libs $::env(SLOW_LIBS) }
    ff { set cell_libs $::env(FAST_LIBS) }
    default { utl::error FLW 100 "no cell views for corner '$corner'" }
}

# Views of this corner only
#
# With both corners loaded, write_timing_model gives the fast model the slow
# clock-to-output arcs, which would hide hold violations at the top. So each
# corner gets a session of its own.
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners $corner
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Constraints, without a driver on the clock ports
#
# The SDC drives every input from a BUFx2, the clock ports too. The model
# would count that buffer into every arc from a clock pin, and the top puts
# its own tree driver in front of the pin. OpenSTA has no command that
# removes a driving cell, so the clock ports are dropped from the command
# while the SDC is read.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] in $clock_ports} {
            utl::info FLW 101 "no driving cell on clock port [get_full_name $port]"
        } else {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        set_driving_cell_all {*}[lrange $args 0 end-1] $ports
    }
}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename set_driving_cell_all set_driving_cell
source $::env(LAYER_RC)

# Parasitics
if {$spef ne ""} {
    read_spef -corner $corner $spef
} else {
    utl::warn FLW 102 "no SPEF given, the $corner model rests on placement estimates"
    estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name [file rootname [file tail $model]] \
    -cell_name $::env(DESIGN_NAME) $model
utl::info FLW 103 "wrote $model"
