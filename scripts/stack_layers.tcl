# Writes the kit's technology files without the layers above M7
# usage: tclsh scripts/stack_layers.tcl -platform DIR -out DIR [-tech LEF] [-rc TCL] [-rcx RULES]
#            [-lyt LYT] [-lyp LYP] [-lefs {LEF ...}]

set removed {V7 M8 V8 M9 V9 Pad}
set kept_metals {M1 M2 M3 M4 M5 M6 M7}
set kept_cuts {V1 V2 V3 V4 V5 V6}

array set opt {-platform "" -out "" -tech "" -rc "" -rcx "" -lyt "" -lyp "" -lefs ""}
foreach {key value} $argv {
    if {![info exists opt($key)]} { error "unknown option $key" }
    set opt($key) $value
}
foreach key {-platform -out} {
    if {$opt($key) eq ""} { error "$key is required" }
}
set platform $opt(-platform)
foreach {key default} [list \
        -tech $platform/lef/asap7_tech_1x_201209.lef \
        -rc $platform/setRC.tcl \
        -rcx $platform/rcx_patterns.rules \
        -lyt $platform/KLayout/asap7.lyt \
        -lyp $platform/KLayout/asap7.lyp] {
    if {$opt($key) eq ""} { set opt($key) $default }
}
file mkdir $opt(-out)
set out [file normalize $opt(-out)]

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# A word that names a removed layer, outside comments
proc mentions_removed {line} {
    set code [lindex [split $line #] 0]
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $code] {
        if {$word in $::removed} { return $word }
    }
    return ""
}

proc require_layers {what text names} {
    foreach name $names {
        if {![regexp -line "^\\s*LAYER\\s+$name\\s*$" $text]} {
            error "$what has no layer $name"
        }
    }
}

proc refuse_leftovers {what text} {
    set number 0
    foreach line [split $text \n] {
        incr number
        set word [mentions_removed $line]
        if {$word ne ""} { error "$what still names $word at line $number: [string trim $line]" }
    }
}

# Technology LEF
#
# Layer, via and via-rule blocks that name a removed layer are dropped whole.
# V9 and Pad go too: they sit on M9, and left alone they would stack on M7.
set tech [read_file $opt(-tech)]
require_layers $opt(-tech) $tech [concat $kept_metals $kept_cuts]
set kept {}
set block ""
set block_lines {}
foreach line [split $tech \n] {
    if {$block eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)(\s+\S+)*\s*$} $line -> kind name] && ![string match "*;*" $line]} {
            set block $name
            set block_kind $kind
            set block_lines [list $line]
            continue
        }
        lappend kept $line
        continue
    }
    lappend block_lines $line
    if {[regexp "^\\s*END\\s+" $line]} {
        set drop [expr {$block_kind eq "LAYER" && $block in $removed}]
        foreach inner $block_lines {
            if {[mentions_removed $inner] ne ""} { set drop 1 }
        }
        if {!$drop} { lappend kept {*}$block_lines }
        set block ""
    }
}
if {$block ne ""} { error "$opt(-tech) ends inside block $block" }
set tech_out [join $kept \n]
refuse_leftovers "reduced technology LEF" $tech_out
require_layers "reduced technology LEF" $tech_out [concat $kept_metals $kept_cuts]
set tech_file $out/[file tail $opt(-tech)]
write_file $tech_file $tech_out

# Layer RC for the placer and resizer
set rc_out {}
foreach line [split [read_file $opt(-rc)] \n] {
    if {[mentions_removed $line] eq ""} { lappend rc_out $line }
}
set rc_out [join $rc_out \n]
foreach name [concat $kept_metals $kept_cuts] {
    if {![regexp "set_layer_rc\\s+(-layer|-via)\\s+$name\\M" $rc_out]} {
        error "$opt(-rc) gives no RC for $name"
    }
}
refuse_leftovers "reduced layer RC" $rc_out
write_file $out/setRC.tcl $rc_out

# OpenRCX rules
#
# The rules number metals from 1 (M1) to 10 (Pad). Tables of metals above 7,
# and tables that couple to them, are dropped, and the count becomes 7.
set top 7
set rules_out {}
set keep 1
set seen_metals {}
foreach line [split [read_file $opt(-rcx)] \n] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        lappend rules_out "LayerCount $top"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(\S+)(.*)$} $line -> metal kind rest]} {
        set keep [expr {$metal <= $top}]
        foreach other [regexp -all -inline {\d+} $rest] {
            if {$other > $top} { set keep 0 }
        }
        if {$keep} { lappend seen_metals $metal }
    } elseif {[regexp {^(DensityModel|END DensityModel)} $line]} {
        set keep 1
    }
    if {$keep} { lappend rules_out $line }
}
for {set metal 1} {$metal <= $top} {incr metal} {
    if {$metal ni $seen_metals} { error "$opt(-rcx) has no tables for metal $metal" }
}
set rules_out [join $rules_out \n]
foreach line [split $rules_out \n] {
    if {[regexp {^Metal\s+(\d+)} $line -> metal] && $metal > $top} { error "reduced RCX rules keep metal $metal" }
}
write_file $out/rcx_patterns.rules $rules_out

# KLayout layer map and layer properties
set lyt [read_file $opt(-lyt)]
set gds_numbers {}
if {![regexp {<layer-map>layer_map\(('[^<]*)\)</layer-map>} $lyt -> entries]} {
    error "$opt(-lyt) has no LEF/DEF layer map"
}
set kept_entries {}
foreach entry [split [string trim $entries '] {;}] {
    set entry [string trim $entry ']
    if {![regexp {^(\S+)\s*:\s*(\d+)/(\d+)} $entry -> name layer datatype]} { continue }
    set base [lindex [split $name .] 0]
    if {$base in $removed} {
        lappend gds_numbers $layer
        continue
    }
    lappend kept_entries '$entry'
}
foreach name $kept_metals {
    if {[lsearch -glob $kept_entries "'$name : *"] < 0} { error "$opt(-lyt) maps no $name" }
}
set gds_numbers [lsort -unique -integer $gds_numbers]
set map "<layer-map>layer_map([join $kept_entries {;}])</layer-map>"
set lyt_out {}
foreach line [split $lyt \n] {
    if {[string match "*<layer-map>layer_map('*" $line]} {
        regsub {<layer-map>layer_map\('[^<]*\)</layer-map>} $line $map line
    } elseif {[regexp {<(connection|symbols)>} $line] && [mentions_removed [regsub -all {'[^']*'} $line ""]] ne ""} {
        continue
    } elseif {[string match "*<lef-files>*" $line]} {
        foreach lef [concat [list $tech_file] $opt(-lefs)] {
            lappend lyt_out "   <lef-files>[file normalize $lef]</lef-files>"
        }
        continue
    } elseif {[string match "*<layer-properties_file>*" $line]} {
        set line " <layer-properties_file>$out/[file tail $opt(-lyp)]</layer-properties_file>"
    }
    lappend lyt_out $line
}
set lyt_out [join $lyt_out \n]
foreach line [split $lyt_out \n] {
    if {[regexp {<(connection|symbols|layer-map)>} $line]} {
        set word [mentions_removed [regsub -all {[0-9]+/[0-9]+} $line ""]]
        if {$word ne ""} { error "reduced layer map still names $word" }
    }
}
write_file $out/[file tail $opt(-lyt)] $lyt_out

set lyp [read_file $opt(-lyp)]
set lyp_out {}
set block {}
set inside 0
foreach line [split $lyp \n] {
    if {[string match "*<properties>*" $line]} {
        set inside 1
        set block [list $line]
        continue
    }
    if {$inside} {
        lappend block $line
        if {[string match "*</properties>*" $line]} {
            set inside 0
            set drop 0
            foreach inner $block {
                if {[regexp {<source>(\d+)/} $inner -> layer] && $layer in $gds_numbers} { set drop 1 }
            }
            if {!$drop} { lappend lyp_out {*}$block }
        }
        continue
    }
    lappend lyp_out $line
}
write_file $out/[file tail $opt(-lyp)] [join $lyp_out \n]

puts "stack_layers: removed $removed (GDS layers $gds_numbers) into $out"
