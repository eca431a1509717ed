# The S1 and S5 paths into the SRAM macros, at SS setup and FF hold
#
# S1 drives the eight TLB macros from the arbiter's registered grant, and S5
# drives the four GPC macros from the S4 register. The worst setup path into
# each group is reported at SS and the worst hold path at FF, on the final
# extraction, into build/smiltene_tlb/reports/macro_paths.txt.

source flow/open.tcl

set odb $::env(PATHS_ODB)
set spef $::env(PATHS_SPEF)
foreach file [list $odb $spef] {
    if {![file exists $file]} {
        utl::error FLW 80 "no file $file"
    }
}
set ::clock_tree_built 1
open_stage $odb
read_spef -corner slow $spef
read_spef -corner fast $spef

set groups {S1 {g_tlb_way*.channel.*_ram.macro} S5 {g_gpc_way*.channel.*_ram.macro}}
set report [open $results/reports/macro_paths.txt w]
foreach {stage pattern} $groups {
    set pins {}
    foreach inst [get_cells $pattern] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin name] ne "clk"} {
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} {
        close $report
        utl::error FLW 81 "no macro input pins match $pattern"
    }

    # A path end is gone once the next search runs, so each slack is read at once.
    set slacks {}
    foreach {delay corner} {max slow min fast} {
        set ends [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
        if {![llength $ends]} {
            close $report
            utl::error FLW 82 "no timed $delay path into $pattern"
        }
        lappend slacks [get_property [lindex $ends 0] slack]
    }
    lassign $slacks setup_slack hold_slack
    puts $report [format "%s  %-34s setup at SS %+7.1f ps   hold at FF %+7.1f ps   %d pins" \
        $stage $pattern $setup_slack $hold_slack [llength $pins]]
    puts [format "%s setup %+.1f ps hold %+.1f ps" $stage $setup_slack $hold_slack]
    set paths($stage) $pins
}
close $report
foreach stage {S1 S5} {
    report_checks -to $paths($stage) -path_delay max -corner slow -fields {fanout cap slew} -digits 1 \
        >> $results/reports/macro_paths.txt
}
