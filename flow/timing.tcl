source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# PATH GROUPS
set banks [get_cells -filter "ref_name == fakeregfile_128x64" *]
group_path -name in2reg -from [all_inputs]
group_path -name reg2out -to [all_outputs]
group_path -name bank_read -from $banks
group_path -name bank_write -to $banks

set report $::env(STAGE_OUT)
proc note {line} {
  puts $line
  set handle [open $::report a]
  puts $handle $line
  close $handle
}

# SUMMARY
close [open $report w]
note "corner SS, ideal clocks, placement parasitics"
note [format "setup wns %.1f ps, tns %.1f ps, failing endpoints %d" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
note [format "hold wns %.1f ps, failing endpoints %d" [sta::worst_slack -min] [sta::endpoint_violation_count min]]

foreach group {clk pclk in2reg reg2out bank_read bank_write} {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    note [format "group %-10s worst %8.1f ps  %s -> %s" $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# CELLS AND VT MIX
set counts [dict create L 0 R 0 SL 0]
set logic 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [string match TAPCELL* $master]} {
    continue
  }
  dict incr counts $vt
  if {![regexp {^(BUF|TIE)} $master]} {
    incr logic
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
note [format "cells %d, without buffers and ties %d, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total $logic \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * [dict get $counts SL] / $total}]]

# PATHS
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}
tee -append -file $report {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -append -file $report {report_checks -path_delay min -group_path_count 1 -digits 1}
