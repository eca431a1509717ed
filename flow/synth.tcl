# Synthesis of smiltene_tlb to ASAP7 cells (yosys -c flow/synth.tcl)

yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS)
file mkdir $results/reports

# Cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach dir $::env(RTL_INC) {
    lappend slang_args -I$dir
}
foreach define $::env(RTL_DEFINES) {
    lappend slang_args -D$define
}
foreach macro $::env(MACROS) {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, flat, with parallel-prefix carry chains
synth -top $top -flatten -extra-map $::env(ADDER_MAP)
chformal -remove
delete t:\$print

# Flop cells take the name of the register they hold.
splitnets
yosys rename -wire -suffix _reg t:\$_*FF*
opt -purge

# Flops
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt
setundef -zero

# Logic, mapped for delay at the core period
set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SYNTH_DRIVER)"
puts $channel "set_load $::env(SYNTH_LOAD_FF)"
close $channel
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
    lappend liberty -liberty $lib
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
    {*}$liberty {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD_PS)

# Netlist clean-up
#
# A port that shares its net with a register or another port gets a buffer,
# so that the netlist has no assign for the placer to trip over.
splitnets
opt_clean -purge
insbuf -buf {*}$::env(PASS_BUFFER)
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
check -assert -mapped
tee -q -o $results/reports/synth_stat.txt stat {*}$liberty
write_verilog -noexpr -nohex -nodec -noattr $results/1_synth.v

# Cell count by kind and threshold
set counts [dict create total 0 flops 0 latches 0 clock_gates 0 macros 0 ties 0 L 0 R 0 SL 0]
set netlist [open $results/1_synth.v r]
set text [read $netlist]
close $netlist
foreach {match cell_type} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $text] {
    if {$cell_type eq "module"} continue
    dict incr counts total
    if {$cell_type in $::env(MACROS)} {
        dict incr counts macros
        continue
    }
    if {[regexp {^(DFF|SDF)} $cell_type]} { dict incr counts flops }
    if {[regexp {^(DHL|DLL)} $cell_type]} { dict incr counts latches }
    if {[regexp {^ICG} $cell_type]} { dict incr counts clock_gates }
    if {[regexp {^TIE} $cell_type]} { dict incr counts ties }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell_type -> vt]} { dict incr counts $vt }
}
set report [open $results/reports/synth_cells.txt w]
foreach key {total flops latches clock_gates macros ties L R SL} {
    puts $report [format "%-12s %8d" $key [dict get $counts $key]]
}
close $report
puts "synth cells: $counts"
