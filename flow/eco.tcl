source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set reports $::env(BUILD_DIR)/reports

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
proc read_parasitics {spef} {
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
}

proc violations {label} {
  set counts {}
  foreach scene {ss ff} {
    lappend counts [format "%s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  foreach line $counts {
    puts "ECO $line"
  }
  sta::with_output_to_variable electrical [list report_check_types -max_slew -max_capacitance -violators]
  puts $electrical
  return [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || [string match *VIOLATED* $electrical]}]
}

# EXTRACTED TIMING
# The SPEF comes from a session of its own, because extraction drops the router's patches from the database
# that is routed again here.
read_parasitics $::env(ECO_SPEF)
set needed [violations before]

if {$needed} {
  # PLACEMENT SNAPSHOT
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  set pin_counts [dict create]
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }

  # REPAIR
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin 2
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  check_placement -verbose
  global_connect

  # The router keeps old wires on every net whose pins moved, so those wires are removed first.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]])} {
      lappend touched $net
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO nets rerouted [llength $touched]"
  global_route -end_incremental

  # DETAILED ROUTE OF THE CHANGES
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
}

# The scan input buffers' RVT swap and its take-back moved to the clock stage (flow/clock_eco.tcl), which
# judges them on an extraction made in a session of its own: extraction drops the router's patches, so a
# database written after it in this session lost them (r18: 13,217 M2 minimum-area markers, 16 wires
# missing from the GDS).
report_design_area
write_db $::env(STAGE_OUT)

# TIMING AFTER THE ECO
# Only after the database is written, for the same reason.
if {$needed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/5_3_eco_after.spef
  read_parasitics $::env(BUILD_DIR)/5_3_eco_after.spef
  violations after
}
