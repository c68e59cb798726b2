set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# LIBRARIES
# Power is judged at the typical corner, from the same groups and versions that flow/load_corners.tcl
# takes for SS and FF.
suppress_message STA 1212
define_corners tt
set vt_tags [dict create LVT L RVT R SLVT SL]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt $::env(ASAP7_USE_VT) {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner tt $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${version}.lib.gz
  }
  read_liberty -corner tt $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty -corner tt $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN
read_db $::env(STAGE_IN)

# PARASITICS AND CONSTRAINTS
# POWER_PARASITICS is a SPEF file, or placement or global_routing for an estimate. A SPEF is read
# before the SDC, as the routed stages do (F11). Estimates are made after it, so that the clock nets
# take the clock wire figures, which are taken from flow/load_corners.tcl to keep one copy.
set parasitics [setting POWER_PARASITICS placement]
set ::clock_tree_built 1
if {$parasitics ni {placement global_routing}} {
  read_spef $parasitics
  read_sdc $::env(SDC_FILE)
} else {
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set handle [open $::env(FLOW_DIR)/load_corners.tcl]
  if {![regexp -line {^set_wire_rc -clock .*$} [read $handle] clock_rc]} {
    error "no set_wire_rc -clock line in flow/load_corners.tcl"
  }
  close $handle
  eval $clock_rc
  if {$parasitics eq "global_routing"} {
    # The global route lives in the segments file that the stage writes beside its database.
    lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    grt::read_segments [file rootname $::env(STAGE_IN)].segments
  }
  estimate_parasitics -$parasitics
}
set_propagated_clock [all_clocks]
puts "POWER parasitics $parasitics"

# ACTIVITY
set activity $::env(POWER_ACTIVITY)
set scope [setting POWER_SCOPE tadley_pfs_tb/dut]
if {[file extension $activity] eq ".saif"} {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}

# ANNOTATION
# Every pin of a leaf cell is counted by the origin of the activity that the power search settled on.
# Pins on the free-running clock tree take the clock's own activity (origin clock) and are left out of
# the share. Pins that the dump missed are propagated from their inputs or take the default.
# Note that the bank outputs come out unknown, at zero activity, although the SAIF holds them. The
# search does not pass a macro's clock-to-output arc, and disabling that arc does not help, so their
# 512 nets are missing from the switching figure (0.22 mW on release 1.0.1).
set scene [sta::cmd_scene]
set source [expr {[file extension $activity] eq ".saif" ? "saif" : "vcd"}]
set origins [dict create]
set counts [dict create pins 0 outputs 0 pins_annotated 0 outputs_annotated 0]
foreach inst [sta::network_leaf_instances] {
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin eq "clock"} {
      continue
    }
    set kinds [expr {[$pin is_driver] ? {pins outputs} : {pins}}]
    foreach kind $kinds {
      dict incr counts $kind
      if {$origin eq $source} {
        dict incr counts ${kind}_annotated
      }
    }
  }
  $pins finish
}
puts "POWER pins by origin: [join [lmap {origin count} $origins {format "%s %d" $origin $count}] {, }]"
set pin_share [expr {double([dict get $counts pins_annotated]) / max(1, [dict get $counts pins])}]
set output_share [expr {double([dict get $counts outputs_annotated]) / max(1, [dict get $counts outputs])}]
puts [format "POWER annotated from %s, clock tree left out: %d of %d pins (%.1f%%), %d of %d outputs (%.1f%%)" \
  $source [dict get $counts pins_annotated] [dict get $counts pins] [expr {100 * $pin_share}] \
  [dict get $counts outputs_annotated] [dict get $counts outputs] [expr {100 * $output_share}]]

# REPORT
report_power -scene $scene
# design_power gives internal, switching, leakage and total for the design, then for the sequential,
# combinational, clock, macro and pad groups.
set groups [sta::design_power $scene]
lassign $groups internal switching leakage total
set clock_total [lindex $groups 15]
set macro_total [lindex $groups 19]
puts [format "POWER total %.2f mW (internal %.2f, switching %.2f, leakage %.2f), banks %.2f mW, clock network %.2f mW" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  [expr {$macro_total * 1e3}] [expr {$clock_total * 1e3}]]

# INSTANCE TABLE
set table [setting POWER_TABLE ""]
if {$table ne ""} {
  set handle [open $table w]
  puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $handle [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $inst] [get_property $inst ref_name] \
      $internal $switching $leakage $total]
  }
  close $handle
  puts "POWER instance table $table"
}

set minimum [setting POWER_MIN_ANNOTATED 0.95]
if {$output_share < $minimum} {
  puts [format "POWER FAIL: %.1f%% of the outputs annotated, under the %.1f%% required" \
    [expr {100 * $output_share}] [expr {100 * $minimum}]]
  exit 1
}
puts "POWER PASS"
