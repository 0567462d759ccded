# Extraction of the routed database for the timing ECO

set eco_input $::env(ECO_INPUT)
set input_db $eco_input.odb
source [file join [file dirname [info script]] setup_corners.tcl]

# Extract in a session of its own, since extraction drops the router's patches from the database
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$eco_input.spef
