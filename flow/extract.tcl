source $::env(FLOW_DIR)/load.tcl

# The routed database is not written back: extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT)
