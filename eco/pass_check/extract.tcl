# ============================================================================
# extract.tcl
# Parasitics of a routed second-pass check database, in a session of its own
# ============================================================================

# Extraction rewrites the wires of the database it works on (the router's
# patches go), so a session that extracts must not write the database again:
# R16's hold ECO did, and its detailed route then found 2.7 million
# violations on nets it had not touched. This session only writes the SPEF.
set flow_dir [file dirname [file normalize [info script]]]
set corners  {ss}
source $flow_dir/../corners.tcl

read_eco_db $::env(EXTRACT_DB)
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
