# Parasitics of a routed database, in a session of their own: extraction drops the router's patches
source flow/setup.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/platform/tech/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
