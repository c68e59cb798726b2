source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set out [file rootname $::env(STAGE_OUT)]

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUT)
write_def $out.def
write_verilog $out.v
write_verilog -include_pwr_gnd $out.pg.v
write_abstract_lef -bloat_occupied_layers $out.lef
write_sdc -no_timestamp $out.sdc

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
foreach scene {ss ff} {
  read_spef -corner $scene $out.spef
}

# REPORT
foreach scene {ss ff} {
  puts [format "FINAL %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  report_checks -path_delay max -scene $scene -group_path_count 1 -format end
  report_checks -path_delay min -scene $scene -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -violators
report_design_area
