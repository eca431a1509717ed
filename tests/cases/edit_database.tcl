# One planted fault in a copy of a flow database

set change $::env(CASE_CHANGE)
read_db $::env(CASE_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        utl::error FLW 200 "no placed port $name"
    }
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

switch $change {
    pin_south {
        # A lookup input on the south edge, below its north slot
        set box [pin_box itlb_req_valid]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[$die yMin] / double($dbu) + 0.042}]
        place_pin -pin_name itlb_req_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.084}
    }
    pin_inside {
        # A memory-side input in the middle of the die, on no edge
        set box [pin_box ptw_req_valid]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
        place_pin -pin_name ptw_req_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.084}
    }
    macro_r0 {
        # The first tag SRAM unmirrored, its status lifted for the change and put back
        set pattern [lindex $::env(MACRO_ROW) 0 0]
        set found ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
                set found $inst
                break
            }
        }
        if {$found eq ""} {
            utl::error FLW 201 "no macro matches $pattern"
        }
        set status [$found getPlacementStatus]
        $found setPlacementStatus PLACED
        $found setOrient R0
        $found setPlacementStatus $status
        puts "[$found getName] turned to R0"
    }
    core_narrow {
        # The core 10% narrower, the die unchanged
        set core [$block getCoreArea]
        set x1 [expr {[$core xMin] + int(0.9 * [$core dx])}]
        $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $x1 [$core yMax]]
    }
    slvt_share {
        # Two in five LVT and RVT logic cells moved to their SLVT twins
        set count 0
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[string match TAPCELL* $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
            if {[incr count] % 5 >= 2} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
        puts "$swapped of $count LVT and RVT cells moved to SLVT"
    }
    unknown_master {
        # One instance of a master without a threshold suffix
        set library [odb::dbLib_create $db cases [ord::get_db_tech]]
        set master [odb::dbMaster_create $library NOSUFFIXx1]
        $master setType CORE
        $master setWidth 216
        $master setHeight 270
        $master setFrozen
        odb::dbInst_create $block $master nosuffix_cell
    }
    cell_name {
        # A port buffer named with a bus index, which the SPEF reader misses
        set net [[$block findBTerm scan_in\[5\]] getNet]
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            utl::error FLW 202 "nothing loads scan_in\[5\]"
        }
        puts "[$buffer getName] renamed to input_scan_in\[5\]"
        $buffer rename {input_scan_in[5]}
    }
    scan_cut {
        # Chain 5 cut at its 1000th flop, whose SI is left open
        set report [open $::env(CASE_CHAINS) r]
        set flops {}
        set chain ""
        foreach line [split [read $report] \n] {
            if {[regexp {^chain (\d+) } $line -> chain]} continue
            if {$chain eq "5" && [string trim $line] ne ""} {
                lappend flops [string trim $line]
            }
        }
        close $report
        set inst [$block findInst [lindex $flops 999]]
        if {$inst eq "NULL"} {
            utl::error FLW 203 "chain 5 has no flop 1000 in $::env(CASE_CHAINS)"
        }
        [$inst findITerm SI] disconnect
        puts "SI of [$inst getName] left open"
    }
    slow_branch {
        # The branch buffer with the largest fanout swapped to a weak hold buffer
        set found ""
        set most 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $::env(CTS_BRANCH_BUFFER)} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > $most} {
                set found $inst
                set most [llength [$net getITerms]]
            }
        }
        if {$found eq ""} {
            utl::error FLW 204 "no $::env(CTS_BRANCH_BUFFER) in the database, so there is no clock tree"
        }
        regexp {_ASAP7_75t_[A-Z]+$} $::env(CTS_BRANCH_BUFFER) suffix
        if {![$found swapMaster [$db findMaster HB1xp67$suffix]]} {
            utl::error FLW 205 "[$found getName] cannot take HB1xp67$suffix"
        }
        puts "[$found getName] with [expr {$most - 1}] loads is now HB1xp67$suffix"
    }
    default {
        utl::error FLW 206 "unknown change $change"
    }
}

write_db $::env(CASE_OUTPUT)
