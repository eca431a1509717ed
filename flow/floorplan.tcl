# Floorplan: outline, rows, tracks, macro row, taps and pins

source flow/open.tcl
open_stage $results/1_synth.v
require_constrained floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Outline
#
# The core holds the scan netlist and the macros at the starting utilization.
# Flops are counted as the scan cells that replace them, and the die is a 5:1
# strip around the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne "NULL"} { set master $twin }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set margin $::env(FLOOR_MARGIN)
if {[llength $::env(FLOOR_DIE)] == 4} {
    lassign $::env(FLOOR_DIE) die_x0 die_y0 die_x1 die_y1
    set core_width [expr {$die_x1 - $die_x0 - 2 * $margin}]
    set core_height [expr {$die_y1 - $die_y0 - 2 * $margin}]
} else {
    # (aspect * height - 2 * margin) * (height - 2 * margin) = core target
    set core_target [expr {($cell_area + $macro_area) / $::env(FLOOR_UTILIZATION)}]
    set aspect $::env(FLOOR_ASPECT)
    set height [expr {(2 * ($aspect + 1) * $margin + sqrt(pow(2 * ($aspect + 1) * $margin, 2) \
        - 4 * $aspect * (4 * $margin * $margin - $core_target))) / (2 * $aspect)}]
    set row_pair [expr {2 * $row_height}]
    set core_height [expr {round(($height - 2 * $margin) / $row_pair) * $row_pair}]
    set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]
    set die_x0 0.0
    set die_y0 0.0
    set die_x1 [expr {$core_width + 2 * $margin}]
    set die_y1 [expr {$core_height + 2 * $margin}]
}
set core_x0 [expr {$die_x0 + $margin}]
set core_y0 [expr {$die_y0 + $margin}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks from the platform's script, for the layers that the stack keeps
set tracks [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl r]
foreach line [split [read $tracks] \n] {
    if {[lindex $line 0] eq "make_tracks" && [$tech findLayer [lindex $line 1]] ne "NULL"} {
        {*}$line
    }
}
close $tracks

# Macro row
#
# Each way is a facing pair: the tag macro mirrored with its pins east, the
# way's channel, then the data macro with its pins west. Pairs abut back to
# back, and the row is centred in the core.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != [llength $::env(MACRO_ROW)]} {
    utl::error FLW 10 "the netlist has [llength $macros] macros, the row has [llength $::env(MACRO_ROW)] places"
}
set row {}
foreach place $::env(MACRO_ROW) {
    lassign $place pattern orientation
    set found {}
    foreach inst $macros {
        if {[regexp -- $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 11 "macro pattern '$pattern' matches [llength $found] instances"
    }
    lappend row [list [lindex $found 0] $orientation]
}
set row_width 0.0
set index 0
foreach place $row {
    set inst [lindex $place 0]
    set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
    if {$index % 2 == 0} { set row_width [expr {$row_width + $::env(MACRO_CHANNEL)}] }
    incr index
}
set macro_height [expr {[[[lindex $row 0 0] getMaster] getHeight] / double($dbu)}]

# The row's height keeps the macros' M4 pins on the 48 nm M4 tracks.
set track [expr {0.048 * $dbu}]
set x [expr {($core_x0 + $core_x1 - $row_width) / 2}]
set y [expr {round((($core_y0 + $core_y1 - $macro_height) / 2) * $dbu / $track) * $track / $dbu}]
set index 0
foreach place $row {
    lassign $place inst orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    if {$index % 2 == 0} { set x [expr {$x + $::env(MACRO_CHANNEL)}] }
    incr index
}

# Every macro must lie in the core, on the manufacturing grid, apart from the others.
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 12 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$grid > 0 && ($origin_x % $grid || $origin_y % $grid)} {
        utl::error FLW 13 "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 14 "macros $name and [$other getName] overlap"
        }
    }
}

# Taps, with the rows cut back around the macros as their keep-out
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pins, refined after the first placement
place_io

# Figures
set report [open $results/reports/floorplan.txt w]
puts $report [format "die_um           %.3f x %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts $report [format "core_um          %.3f x %.3f" $core_width $core_height]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "utilization_pct  %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $results/reports/floorplan.txt]

save_stage $results/2_floorplan.odb
