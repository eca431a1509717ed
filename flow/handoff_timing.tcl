# Liberty model of the block at one corner

source flow/open.tcl

set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_LIB)
set spef $::env(HANDOFF_SPEF)
switch $corner {
    ss { set cell_libs $::env(SLOW_LIBS) }
    tt { set cell_libs $::env(TYPICAL_LIBS) }
    ff { set cell_libs $::env(FAST_LIBS) }
    default { utl::error FLW 100 "no cell views for corner '$corner'" }
}
if {$spef eq "" || ![file exists $spef]} {
    utl::error FLW 102 "no SPEF at '$spef', and the models take their wires from it"
}

# Views of this corner only
#
# With several corners loaded, write_timing_model gives the fast model the
# slow clock-to-output arcs, which would hide hold violations at the top. So
# each corner gets a session of its own.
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

# Functional constraints without any driving cell
#
# write_timing_model counts a port's driving cell into every arc from that
# port, and the top puts its own drivers there. OpenSTA cannot remove a
# driving cell once set, so the command does nothing while the SDC is read.
set dropped_drivers 0
rename set_driving_cell {}
proc set_driving_cell {args} {
    incr ::dropped_drivers
}
set ::clock_tree_built 1
read_constraints
utl::info FLW 101 "set_driving_cell left out $dropped_drivers times while reading $::env(SDC_FILE)"
source $::env(LAYER_RC)

read_spef -corner $corner $spef

set library [file rootname [file tail $model]]
write_timing_model -scene $corner -library_name $library -cell_name $::env(DESIGN_NAME) $model

# Operating conditions
#
# write_timing_model writes the nominal process, voltage and temperature of
# the corner but no operating_conditions group, which some top-level tools
# need to match the model to their corner. The group of the first cell
# library is copied in after the nominal values.
set channel [open [lindex $cell_libs 0]]
if {[file extension [lindex $cell_libs 0]] eq ".gz"} {
    zlib push gunzip $channel
}
set conditions {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*operating_conditions\s*\(} $line] || [llength $conditions]} {
        lappend conditions $line
    }
    if {[regexp {^\s*default_operating_conditions\s*:} $line]} break
}
close $channel
if {![llength $conditions]} {
    utl::error FLW 104 "[lindex $cell_libs 0] has no operating conditions"
}

set channel [open $model]
set text [read $channel]
close $channel
set anchor [string first "\n  nom_voltage" $text]
if {$anchor < 0} {
    utl::error FLW 105 "$model has no nom_voltage line"
}
set anchor [string first "\n" $text [expr {$anchor + 1}]]
set channel [open $model w]
puts -nonewline $channel [string range $text 0 $anchor][join $conditions \n]\n[string range $text [expr {$anchor + 1}] end]
close $channel
utl::info FLW 103 "wrote $model"
