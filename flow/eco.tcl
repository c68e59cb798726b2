source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set reports $::env(BUILD_DIR)/reports
source $::env(FLOW_DIR)/eco_route.tcl
# Margins of the ECO's electrical repair, in percent of each pin's slew and capacitance limits.
set ::eco_slew_margin 5
set ::eco_cap_margin 5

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

# ROUNDS
# The stage runs in rounds (flow/eco_rounds.sh). Each round is a session of its own that reads a routed database
# and its extraction, made in a session of its own because extraction drops the router's patches from the database.
# A round that finds a miss repairs, routes and writes its database, which the next round times on its own
# extraction; a round that finds none writes nothing and ends the stage. The last round (ECO_REPAIR 0) only times
# and logs what is still missed, for sign-off to judge.
set round $::env(ECO_ROUND)
set may_repair $::env(ECO_REPAIR)

# EXTRACTED TIMING
# The SPEF is read before the SDC: the SDC's at_mean_arrival picks the ports' reference register from the arrivals
# that it finds when it is read, and without wires it picked one whose FF arrival read 2.46 to 2.62 ps late against
# the wired one, so every clk port path was that much optimistic for hold at FF (F11, doc/design_review.rst).
read_parasitics $::env(ECO_SPEF)
read_sdc $::env(SDC_FILE)
puts "ECO round $round port reference registers [lsort [array names ::clock_arrival::chosen]]"
set needed [violations "round $round"]

proc stage_fingerprint {} {
  if {$::env(ECO_DRC) eq ""} {
    fingerprint eco -timing {ss ff}
  } else {
    fingerprint eco -timing {ss ff} -drc $::env(ECO_DRC)
  }
}

proc write_status {status} {
  set handle [open $::env(ECO_STATUS) w]
  puts $handle $status
  close $handle
  puts "ECO round $::round $status"
}

# REPEATED ELECTRICAL REPAIR
# After the hold repair, repair_design builds a buffer tree for each net from the incremental global route. In the
# first clean-checkout run of release 1.1 (commit 3679bf7) it stopped there with RSZ-0074 ("found route to 1 pins,
# expected 2") on an untouched three-pin net, the same net on both routing solutions, and again after the global
# route had been ended and started anew. The repeat only restores the margin after the hold buffers, so when it
# stops with RSZ-0074 the stage reads the worst slew and capacitance slack as a share of its limit on the current
# timing and logs it; it goes on if no pin is over its limit, and fails otherwise. The first repair does not hold
# the margin everywhere either: on that database the worst slew slack read 4.8% of the limit after the first
# repair and the hold repair. The next round times the routed result on its own extraction and repairs again
# where a limit is missed. Any other error stops the stage.
proc eco_repeat_repair_design {} {
  if {![catch {repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin} message]} {
    return
  }
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  set slew [sta::max_slew_check_slack_limit]
  set cap [sta::max_capacitance_check_slack_limit]
  set line [format "worst slew slack %.1f%% and capacitance slack %.1f%% of the limit, margin %d%% and %d%%" \
    [expr {100.0 * $slew}] [expr {100.0 * $cap}] $::eco_slew_margin $::eco_cap_margin]
  if {$slew < 0 || $cap < 0} {
    puts "ECO FAIL repeated electrical repair stopped ($message) with pins over their limit: $line"
    exit 1
  }
  puts "ECO repeated electrical repair stopped ($message), no pin over its limit: $line"
}

if {!$needed} {
  # Nothing to repair: the database that this round read is the stage's result.
  stage_fingerprint
  write_status met
} elseif {!$may_repair} {
  puts "ECO round $round: misses remain after [expr {$round - 1}] repair rounds, left for sign-off to judge"
  stage_fingerprint
  write_status missed
} else {
  # PLACEMENT SNAPSHOT
  set snapshot [eco_snapshot]
  set pin_counts [eco_pin_counts]

  # REPAIR
  # The electrical repair keeps a margin below the slew and capacitance limits, and runs again after the hold
  # repair, whose buffers load the nets that they split; the hold repair then runs once more. Without them, r24
  # (the routed database of r20) left 12 pins over the 320 ps slew limit at SS after its ECO route: two nets
  # that had stood at 318.6 and 317.0 ps before the ECO (the scan input link scan_in_buffered_13, 179 um from
  # its BUFx2, and the 68 loads of a BUFx5) rose to 331.3 and 324.5 ps with the new wires beside them. The
  # routed database had 80 pins within 5% of the limit.
  global_route -start_incremental
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin 2
  eco_repeat_repair_design
  repair_timing -hold -hold_margin 2

  # LEGALISATION OF THE NEW AND RESIZED CELLS ALONE (flow/eco_route.tcl)
  set movable [eco_legalize $snapshot $::eco_padding]
  puts "ECO legalised [llength $movable] new or resized cells with $::eco_padding site of padding, every other cell locked"
  check_placement -verbose
  global_connect
  set_thread_count $::env(NUM_CORES)
  eco_check_pin_access ECO $snapshot

  # The router keeps old wires on every net whose pins moved, so those wires are removed first.
  set touched [eco_touched_nets $snapshot $pin_counts]
  eco_destroy_wires $touched
  puts "ECO nets rerouted [llength $touched]"
  global_route -end_incremental

  # DETAILED ROUTE OF THE CHANGES, WITH THE DRT-1231 RECOVERY
  eco_route ECO $::env(ECO_DRC_OUT)

  # The scan input buffers' RVT swap and its take-back moved to the clock stage (flow/clock_eco.tcl), which
  # judges them on an extraction made in a session of its own: extraction drops the router's patches, so a
  # database written after it in this session lost them (r18: 13,217 M2 minimum-area markers, 16 wires
  # missing from the GDS).
  report_design_area
  write_db $::env(STAGE_OUT)
  write_status repaired
}
