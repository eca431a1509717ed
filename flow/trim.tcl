# Last setup trim on the routed wires, by threshold voltage alone
#
# The ECO rounds judge setup on their own view, which can read a few ps
# better than the next extraction and sign-off: in route-11 the second round
# ended at +3.0 ps, its final extraction read -1.3 ps and sign-off -4.2 ps,
# on one input path into the purge queue. A cell that changes only its
# threshold voltage keeps its pins, place and wires (the kit's L, R and SL
# views differ only in the implant layer), so this stage routes nothing. On
# the last round's extraction it moves cells of the worst path at SS to a
# faster threshold (R to L, L to SL), one cell at a time and the best gain
# first, until every path has TRIM_SETUP_MARGIN_PS. A swap is taken back if
# the worst hold slack at FF falls below ECO_HOLD_MARGIN_PS, or below its
# value before the stage where that is lower. Registers and clock gates keep
# their cells, so the clock network is not touched.

source flow/open.tcl
set input $::env(TRIM_INPUT)
set output $::env(TRIM_OUTPUT)
open_stage $results/$input.odb
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $results/$input.spef
}
set block [ord::get_db_block]

proc setup_slack {} {
    return [sta::worst_slack -max -corner slow]
}
proc hold_slack {} {
    return [sta::worst_slack -min -corner fast]
}

# The same cell one threshold faster, or "" if there is none
proc faster {master} {
    foreach {from to} {R L L SL} {
        if {[regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" other]} {
            if {[[ord::get_db] findMaster $other] ne "NULL"} {
                return $other
            }
        }
    }
    return ""
}

# Cells of the worst path at SS that may change: logic and buffers, not
# registers, clock gates, macros or any cell on a clock net, since the path
# holds its clock network too
proc candidates {} {
    set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
    set names {}
    foreach path_end $path_ends {
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port]} continue
            set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master] || [faster $master] eq ""} continue
            set on_clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set on_clock 1
                }
            }
            if {$on_clock} continue
            lappend names [$inst getName]
        }
    }
    return [lsort -unique $names]
}

set margin $::env(TRIM_SETUP_MARGIN_PS)
set hold_floor [expr {min([hold_slack], $::env(ECO_HOLD_MARGIN_PS))}]
set start [setup_slack]
utl::info FLW 91 [format "setup %.1f ps at SS, hold %.1f ps at FF on the routed wires" $start [hold_slack]]
set swaps 0
set swapped {}
while {[setup_slack] < $margin && $swaps < $::env(TRIM_SWAPS)} {
    set before [setup_slack]
    set best ""
    set best_slack $before
    foreach name [candidates] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster [faster $master]]
        set reached [setup_slack]
        if {$reached > $best_slack && [hold_slack] >= $hold_floor} {
            set best $name
            set best_slack $reached
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {$best eq ""} {
        break
    }
    set inst [$block findInst $best]
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [faster $master]]
    incr swaps
    lappend swapped $best
    utl::info FLW 92 [format "%s %s to %s, setup %.1f to %.1f ps" $best $master [faster $master] $before [setup_slack]]
}
set reached [setup_slack]
utl::info FLW 93 [format "%d threshold swaps on %d cells; setup %.1f to %.1f ps at SS, hold %.1f ps at FF" \
    $swaps [llength [lsort -unique $swapped]] $start $reached [hold_slack]]
if {$reached < $margin} {
    utl::warn FLW 94 [format "setup %.1f ps at SS is below the trim margin of %s ps" $reached $margin]
}
save_stage $results/$output.odb
