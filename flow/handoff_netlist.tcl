# Hand-off netlists of the final database

set folder $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
read_db $::env(HANDOFF_ODB)

# Masters without a signal pin: taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
utl::info FLW 120 "[llength $physical] masters without a signal pin: [join [lsort $physical]]"

# write_verilog keeps every instance, the physical ones too, and leaves out
# the supply ports and nets
write_verilog $folder/${name}_physical.v
write_verilog -remove_cells $physical $folder/$name.v
utl::info FLW 121 "wrote $folder/${name}_physical.v and $folder/$name.v"
