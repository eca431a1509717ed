# A hand-off SDC read back in plain OpenSTA on the hand-off netlist, as a
# top-level timer would read it: no database, no SPEF, no sign-off helpers

suppress_msg 1212 1111 1140
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_READ_NETLIST)
link_design $::env(DESIGN_NAME)

set sdc $::env(HANDOFF_READ_SDC)
if {[catch {read_sdc $sdc} message]} {
    puts "FAIL $sdc does not read: $message"
    exit 1
}

set clocks {}
foreach clock [all_clocks] {
    lappend clocks "[get_name $clock] [get_property $clock period]"
}
set constants {}
foreach port [get_ports *] {
    set value [sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]]
    if {$value in {0 1}} {
        lappend constants "[get_full_name $port]=$value"
    }
}
puts "clocks: [join $clocks {, }]"
puts "constant ports: [join [lsort $constants]]"

# Reported, not judged: sign-off judges whether the mode is fully constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [split [string trim [sta::redirect_string_end]] \n]
if {[llength $findings] && [lindex $findings 0] ne ""} {
    puts "check_setup: [string trim [lindex $findings 0]]"
} else {
    puts "check_setup: clean"
}
