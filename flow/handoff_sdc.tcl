# Constraints of one mode as OpenSTA reads them on the final block

source flow/open.tcl

read_views
read_db $::env(HANDOFF_ODB)

# Extraction before the constraints
#
# The port budgets take as reference the register whose clock arrival lies
# nearest the mean, so the SPEF is read first, as in sign-off, or the choice
# would rest on unloaded wires.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_constraints

# write_sdc writes every value that the mode switch and the arrival helpers
# resolved, so the file reads without MODE and without /opt/signoff. It
# keeps no comment.
set sdc $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp $sdc
utl::info FLW 130 "wrote $sdc for mode $::env(MODE)"
