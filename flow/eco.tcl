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

# TIMING AFTER THE ECO
if {$needed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/5_3_eco_after.spef
  read_parasitics $::env(BUILD_DIR)/5_3_eco_after.spef
}


# SCAN INPUT BUFFERS
# Each scan input buffer drives the first flip-flop of its chain, and the shortest of these paths missed hold
# at FF by 3 ps in sign-off, against a capture clock 40 ps after the mean. The buffers take the RVT flavour
# of the same footprint, which needs no new wires.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match scan_in_buffer_* [$inst getName]]} {
    continue
  }
  if {[regsub {_L$} [[$inst getMaster] getName] _R slower] && [$db findMaster $slower] ne "NULL"} {
    $inst swapMaster [$db findMaster $slower]
    incr swapped
  }
}

# A chain whose first flip-flop lies far from its port needs the LVT drive: in r17 the RVT buffer put 345 ps
# of slew on a link of 179 um (Manhattan), over the 320 ps limit. A swap that puts any pin of its net over the limit is
# taken back, judged on the extraction of the routed wires, which the swap does not change.
set reverted 0
sta::with_output_to_variable text [list report_check_types -max_slew -violators]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
  set pattern [string map {[ \\[ ] \\]} $pin]
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pattern]] -filter "direction == output"] {
    set name [get_full_name [get_cells -of_objects $driver]]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match scan_in_buffer_* $name] &&
        [regsub {_R$} [[$inst getMaster] getName] _L faster]} {
      $inst swapMaster [$db findMaster $faster]
      incr reverted
    }
  }
}
puts "ECO scan input buffers swapped to RVT [expr {$swapped - $reverted}], kept at LVT for slew $reverted"

violations after
report_design_area
write_db $::env(STAGE_OUT)
