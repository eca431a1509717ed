# The ECO stage's slew report parser, fed a report from a file

set eco [open flow/eco.tcl r]
set definition ""
foreach line [split [read $eco] \n] {
    if {$definition eq "" && ![string match "proc slew_misses *" $line]} continue
    append definition $line \n
    if {[info complete $definition]} break
}
close $eco
if {$definition eq ""} {
    utl::error FLW 207 "flow/eco.tcl has no proc slew_misses"
}
eval $definition

# The parser reads what report_check_types prints, so that command is
# replaced by one that prints the file.
proc report_check_types {args} {
    set channel [open $::env(CASE_REPORT) r]
    utl::report [read $channel]
    close $channel
}

set misses [slew_misses]
puts "[dict size $misses] slew misses read from $::env(CASE_REPORT): [dict keys $misses]"
