# Global placement, timing driven

source flow/open.tcl
open_stage $results/4_pdn.odb

# Repair builds the enable and reset nets, which reach thousands of flops, as
# trees of limited fanout.
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Port buffers
#
# buffer_ports leaves out the inputs under case analysis (scan_en and
# test_mode), so those get their buffer by hand. Clock ports get theirs from
# the clock tree. The names lose the bus brackets, because a SPEF reader
# takes a trailing index on a net name for a bus bit (STA-1650). The buffer
# and its net get different names, since insert_buffer numbers both alike
# and Verilog readers refuse a cell and a wire of one name.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name input_$name \
        -net_name ${name}_buffered
}
global_connect

# A quick placement without the pins orders them along their edges.
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_io

# The placer's own congestion figure stood at 1.02 to 1.03 through eight
# rounds of cell inflation, each undone, which took 12 of its 19 minutes,
# and global route of that placement had no overflow. The target is set
# just above it. Each timing-driven round runs repair_design on the whole
# netlist (about 5 minutes), so there is one round, at the given overflow.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -routability_target_rc_metric $::env(PLACE_RC_TARGET) \
    -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_OVERFLOW)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

require_constrained global_place
save_stage $results/5_gpl.odb
