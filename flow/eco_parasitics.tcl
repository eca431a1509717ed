# Parasitics of the routed database, for the ECO stage

source flow/open.tcl
open_stage $results/$::env(ECO_INPUT).odb

# Extraction drops the detailed router's patches from the session, so it
# runs in a session of its own that writes nothing but the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$::env(ECO_INPUT).spef
