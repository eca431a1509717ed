# Scan swap: every plain flop becomes the SDFH scan flop of its drive

source flow/open.tcl
open_stage $results/2_floorplan.odb

set block [ord::get_db_block]

# One tie cell holds SI and SE low until the chains are stitched.
lassign $::env(TIE_LOW) tie_cell tie_pin
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# The instance keeps its name, so that the register names of synthesis stay.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
        if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
            lappend kept "[$inst getName] [$master getName]"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $tie_net
    [$scan findITerm SI] connect $tie_net
    incr swapped
}

# Only flops with an asynchronous reset may stay out of the chains, because
# no scan flop of the kit has one.
set report [open $results/reports/scan_swap.txt w]
puts $report "swapped $swapped"
foreach line $kept {
    puts $report "kept $line"
}
close $report
foreach line $kept {
    if {![string match "* DFFASRHQN*" $line]} {
        utl::error FLW 20 "flop without a scan twin: $line"
    }
}
utl::info FLW 21 "swapped $swapped flops, [llength $kept] with asynchronous reset kept"

require_constrained scan_swap
save_stage $results/3_scan_swap.odb
