source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
set out [file rootname $::env(STAGE_OUT)]

# CONSTRAINTS ON WIRED ARRIVALS
# The SPEF comes from a session of its own, and it is read before the SDC, so that at_mean_arrival picks the
# ports' reference register from wired arrivals, as sign-off does (F11, doc/design_review.rst). The SDC that this
# stage writes names that register.
foreach scene {ss ff} {
  read_spef -corner $scene $::env(FINAL_SPEF)
}
read_sdc $::env(SDC_FILE)
puts "FINAL port reference registers [lsort [array names ::clock_arrival::chosen]]"

# HOLD ON SCAN LINKS
# A scan link runs from one flip-flop's output straight to the next one's scan input, so hold at FF has no
# margin where the capture clock is late. A launching flip-flop of such a link that misses hold takes the RVT
# flavour if its setup slack at SS allows, which needs no new wires, also where a hold buffer sits between the
# two.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [get_pins [$inst getName]/SI]
  if {[get_property $scan_in slack_min] >= 1.0} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $scan_in] -filter "direction == output"] 0]
  # A hold buffer of the ECO may sit on the link already. The flip-flop ahead of it is then the one to swap.
  set cell [get_cells -of_objects $driver]
  if {[string match BUF* [get_property $cell ref_name]]} {
    set buffer_in [get_pins -of_objects $cell -filter "direction == input"]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $buffer_in] -filter "direction == output"] 0]
  }
  set launch [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$launch getMaster] getName]
  if {![string match SDFH*_L $master] || [get_property $driver slack_max] < 30.0} {
    puts "FINAL scan link into [$inst getName] misses hold and is left alone"
    continue
  }
  regsub {_L$} $master _R slower
  $launch swapMaster [$db findMaster $slower]
  incr swapped
  puts "FINAL [$launch getName] to RVT for hold at [$inst getName]/SI"
}
puts "FINAL scan link flip-flops swapped to RVT $swapped"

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

# STAGE FINGERPRINT (flow/fingerprint.tcl)
fingerprint final -timing {ss ff}
