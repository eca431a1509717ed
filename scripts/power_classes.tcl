# Class and timer power of each instance, for power_classes.py

source flow/open.tcl

set odb $::env(POWER_ODB)
set table $::env(POWER_TABLE)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
foreach file [list $odb $table $spef $activity] {
    if {$file ne "" && ![file exists $file]} {
        utl::error FLW 140 "no file $file"
    }
}
if {$table ne "" && "$spef$activity" ne ""} {
    utl::error FLW 143 "POWER_SPEF and POWER_ACTIVITY serve the timer, and a table brings its own power"
}

# Classes
#
# Tree levels go by the names that the clock tree stage gives its cells.
# Synchronizers are the registers of sync_cell and reset_sync.
set tree_levels {
    clk_root root clk_trunk_* trunk clk_centre centre clk_arm_* arm clk_region_* region clk_sub_* sub
    clk_branch_* branch clk_leaf_* leaf clk_macro_* macro clk_reg_* register clk_* other
}
set synchronizers {*.first_stage_reg *.second_stage_reg *_sync.q_reg}

# A register counts as gated when a clock gate drives it through buffers or
# inverters, so that a delay chain under a gate leaves its registers gated.
proc clock_driver {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return NULL }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return $inst }
        set iterm [input_of $inst]
    }
    return NULL
}

proc instance_class {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} { return "macro $cell" }
    if {[string match ICG* $cell]} {
        return [expr {[string match *_clone* $name] ? "gate clone" : "gate original"}]
    }
    foreach {pattern level} $::tree_levels {
        if {[string match $pattern $name]} { return "tree $level" }
    }
    if {[string match clkdelay_* $name]} { return balancing }
    if {[is_flop $inst]} {
        foreach pattern $::synchronizers {
            if {[string match $pattern $name]} { return synchronizer }
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set driver [clock_driver $clock]
            if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
                return "register gated"
            }
        }
        return "register free"
    }
    if {[regexp {^(DHL|DLL|DLH)} $cell]} { return "sequential $cell" }
    if {[string match hold* $name] || [string match HB* $cell]} { return hold }
    if {[regexp {^(input|output)[0-9_]} $name -> side]} { return "port $side" }
    if {[regexp {^place[0-9]} $name]} { return "place $cell" }
    if {[string match TIE* $cell]} { return tie }
    if {[string match TAPCELL* $cell]} { return "physical tap" }
    if {[string match FILLER* $cell]} { return "physical fill" }
    if {[string match DECAP* $cell]} { return "physical decap" }
    if {[regexp {^([a-z][a-z_]*?)_?[0-9]+$} $name -> prefix]} { return "repair $prefix" }
    return logic
}

# Database and timer
#
# With the simulated activity of a sign-off run, only the ports' drivers and
# loads are taken from the SDC, as sign-off does, since the timer holds every
# pin of a clock network at the clock's rate, gated or not. The port budgets
# refer to clock pins and can't be unset once read.
set header [dict create database $odb mode $::env(MODE)]
if {$table eq ""} {
    if {$activity ne ""} {
        proc read_constraints {} {
            set channel [open $::env(SDC_FILE)]
            set text [read $channel]
            close $channel
            set commands [regexp -all -inline -line {^\s*set_(?:driving_cell|drive|load|input_transition)\s.*$} $text]
            if {![llength $commands]} {
                utl::error FLW 142 "$::env(SDC_FILE) sets no port driver or load"
            }
            foreach command $commands {
                eval $command
            }
        }
    }
    set ::clock_tree_built 1
    open_stage $odb
    set scene ""
    foreach name [sta::scenes] {
        if {[string match -nocase {*typ*} $name] || [string match -nocase tt* $name]} { set scene $name }
    }
    if {$scene ne ""} {
        dict set header corner $scene
    } else {
        set scene slow
        dict set header corner "slow, as the views hold no typical corner ([join [sta::scenes] {, }])"
    }
    if {$spef ne ""} {
        read_spef -corner $scene $spef
        dict set header parasitics "SPEF $spef"
    } else {
        set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
        estimate_parasitics -placement
        dict set header parasitics "placement estimate, clock wires on $::env(CTS_WIRE_LAYER)"
    }
    if {$activity ne ""} {
        namespace eval ::so {}
        source $activity
        set annotated 0
        set pins 0
        foreach pin [get_pins -hierarchical *] {
            if {[$pin is_pwr_gnd]} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
        }
        dict set header activity "$activity, $annotated of $pins pins annotated; no clocks, only port drivers and loads from the SDC"
    } else {
        dict set header activity "timer defaults: inputs 0.1 transitions a clk cycle at duty 0.5, propagated\
            through the logic; clock buffers at their clock's rate; clock gates by their enables"
    }
    set scene [sta::find_scene $scene]
    dict set header timer_w [lrange [sta::design_power $scene] 0 3]
    if {$activity eq ""} {
        dict set header timer_clock_w [lrange [sta::design_power $scene] 12 15]
    }
} else {
    read_views
    read_db $odb
    dict set header table $table
}

# Instances
set block [ord::get_db_block]
set output [open $::env(POWER_INSTANCES) w]
dict for {key value} $header {
    puts $output "#$key\t$value"
}
puts $output "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
if {$table eq ""} {
    foreach leaf [sta::network_leaf_instances] {
        set inst [sta::sta_to_db_inst $leaf]
        set name [string map {\\ {}} [$inst getName]]
        set power [sta::instance_power $leaf $scene]
        puts $output [join [list $name [[$inst getMaster] getName] [instance_class $inst] {*}$power] \t]
    }
} else {
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        puts $output [join [list $name [[$inst getMaster] getName] [instance_class $inst]] \t]
    }
}
close $output
utl::info FLW 141 "classified [llength [$block getInsts]] instances of $odb"
