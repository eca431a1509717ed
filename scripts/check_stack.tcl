# The stack script refuses a LEF without M7 or one that keeps M8, and passes the kit
# usage: tclsh scripts/check_stack.tcl PLATFORM_DIR WORK_DIR

lassign $argv platform work
file mkdir $work
set tech $platform/lef/asap7_tech_1x_201209.lef
set channel [open $tech r]
set text [read $channel]
close $channel

proc write_case {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# No M7 at all
if {![regsub {\nLAYER M7\n.*?\nEND M7\n} $text "\n" without_m7]} { error "kit LEF has no M7 block" }
write_case $work/no_m7.lef $without_m7

# A statement outside the layer blocks that names M8
if {![regsub {\n# vias\n} $text "\nMAXVIASTACK 4 RANGE M1 M8 ;\n\n# vias\n" names_m8]} {
    error "kit LEF has no via section"
}
write_case $work/names_m8.lef $names_m8

set passed 0
set failed 0
foreach {case lef expect} [list kit $tech pass no_m7 $work/no_m7.lef fail names_m8 $work/names_m8.lef fail] {
    set status [catch {exec tclsh scripts/stack_layers.tcl -platform $platform -out $work/$case -tech $lef} output]
    set got [expr {$status ? "fail" : "pass"}]
    set message [lindex [split $output \n] 0]
    if {$got eq $expect} {
        incr passed
        puts "ok    $case: $got ($message)"
    } else {
        incr failed
        puts "WRONG $case: $got where $expect was expected ($message)"
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
