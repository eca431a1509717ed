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
# the clock tree.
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
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name input_[$bterm getName]
}
global_connect

# A quick placement without the pins orders them along their edges.
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_io

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

require_constrained global_place
save_stage $results/5_gpl.odb
