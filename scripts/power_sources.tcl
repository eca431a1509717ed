# Writes the package feed points into the signoff configuration (make sources)

read_db $::env(RESULTS)/4_pdn.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch 40.0
set pad 16.0

set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set columns [expr {int($width / $pitch)}]

# M7 strap centres of each net
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            dict lappend straps $name [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
    }
}

# Bumps
#
# The bumps stand on a 40 um grid in two rows about the strip's middle, VDD
# and VSS in a checkerboard. Each bump's 16 um pad lands on the M7 straps of
# its net under it, so every such strap is fed at three points across the pad.
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < 2} {incr row} {
    set y [expr {$middle_y + ($row - 0.5) * $pitch}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$middle_x + ($column - ($columns - 1) / 2.0) * $pitch}]
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set found 0
        foreach strap [dict get $straps $net] {
            lassign $strap strap_x bottom top
            if {abs($strap_x - $x) > $pad / 2 || $y < $bottom || $y > $top} continue
            foreach offset {-6.0 0.0 6.0} {
                dict lappend sources $net [format {["M7", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
            }
            incr found
        }
        if {!$found} { utl::error FLW 60 "no $net strap under the bump at $x $y" }
    }
}

# Replace the block from its first comment line to the next table
set path signoff/$::env(DESIGN_NAME).toml
set channel [open $path r]
set text [read $channel]
close $channel
set marker "# Package feed points"
set start [string first $marker $text]
if {$start >= 0} {
    set end [string first "\n\[" $text [expr {[string first "\n\[power\]" $text $start] + 2}]]
    set text [string range $text 0 [expr {$start - 1}]][expr {$end >= 0 ? [string range $text [expr {$end + 1}] end] : ""}]
}
set lines [list "$marker (make sources): bumps on a 40 um grid in two rows," \
    "# VDD and VSS in a checkerboard, each 16 um pad fed on the M7 straps under it" \
    "\[power\]"]
foreach net {VDD VSS} {
    lappend lines "sources.$net = \[" "  [join [dict get $sources $net] ",\n  "]" "\]"
}
set text "[string trimright $text \n]\n\n[join $lines \n]\n"
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "wrote [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points into $path"
