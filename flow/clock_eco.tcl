source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
# The extraction comes first, so that the SDC's at_mean_arrival picks the ports' reference register from wired
# arrivals (F11, doc/design_review.rst).
foreach scene {ss ff} {
  read_spef -corner $scene $::env(CLOCK_SPEF)
}
read_sdc $::env(SDC_FILE)
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set reports $::env(BUILD_DIR)/reports
source $::env(FLOW_DIR)/eco_route.tcl
set dbu [$block getDbUnitsPerMicron]

# CLOCK INSERTION ECO
# The tree is built on placement estimates, which put the registers about 20 ps later than the routed and
# extracted tree does. The whole window moves together, so the fix is a common delay: buffers ahead of the
# west tap, the east tap and the gate feed, between the port buffer and the rest of the tree. The window
# and its margin are judged at SS with nominal delays, as the clock tree check judges them.
set window_low 280.0
set window_high 350.0
set margin 5.0
set delay_cell BUFx12_ASAP7_75t_L

foreach derate {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $derate $kind 1.0
  }
  set_timing_derate $derate -cell_delay 1.0 [get_lib_cells */fakeregfile_128x64]
}

proc insertion {} {
  sta::with_output_to_variable text [list report_clock_latency -clock clk -scene ss]
  set rise [lindex [regexp -inline {rise -> rise.*?\n\n} $text] 0]
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $rise -> low high]} {
    puts "CLOCK ECO FAIL no latency report for clk"
    exit 1
  }
  return [list $low $high]
}

# EXTRACTED WINDOW
# The extraction was read before the SDC.
lassign [insertion] extracted_low extracted_high
puts [format "CLOCK ECO extracted insertion %.1f to %.1f ps" $extracted_low $extracted_high]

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
# taken back, judged on the extraction of the routed wires, which the swap does not change. This stage reads
# that extraction from a session of its own (5_3_eco.spef), so the database it writes keeps the router's patches.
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
puts "CLOCK ECO scan input buffers swapped to RVT [expr {$swapped - $reverted}], kept at LVT for slew $reverted"
sta::with_output_to_variable text [list report_check_types -max_slew -violators]
puts "CLOCK ECO slew violators after the swap: [regexp -all -line {\(VIOLATED\)} $text]"
puts $text


# LIFT PER BUFFER
# A new buffer's nets have no extracted parasitics, so the lift of each buffer is the change it makes on
# placement estimates, before and after, added to the extracted window.
estimate_parasitics -placement
lassign [insertion] estimate_low estimate_high
puts [format "CLOCK ECO estimated insertion %.1f to %.1f ps" $estimate_low $estimate_high]

# Free row space nearest to a point, in database units, for a cell of the given width. A buffer put there
# moves no other cell, so no other net is routed again.
proc free_spot {skip width x y} {
  global block
  set best ""
  set best_distance 1e12
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) <= 10000} {
      lappend rows $row
    }
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {$inst eq $skip || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach row $rows {
    set row_box [$row getBBox]
    set site [$row getSpacing]
    set origin [$row_box xMin]
    set intervals [lsort -integer -index 0 [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]]
    lappend intervals [list [$row_box xMax] [$row_box xMax]]
    set start $origin
    foreach interval $intervals {
      lassign $interval low high
      if {$low - $start >= $width} {
        set cx [expr {max($start, min($x, $low - $width))}]
        set cx [expr {$origin + int(ceil(double($cx - $origin) / $site)) * $site}]
        if {$cx + $width <= $low} {
          set distance [expr {abs($cx - $x) + abs([$row_box yMin] - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $cx [$row_box yMin] [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $high)}]
    }
  }
  return $best
}

set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set clock_root [[$port_buffer findITerm Y] getNet]

set snapshot [eco_snapshot]
set pin_counts [eco_pin_counts]

global_route -start_incremental
set predicted_low $extracted_low
set predicted_high $extracted_high
set added 0
# A guard only: a tree inside the window is left as it is, and a buffer that would push the latest sink
# out of the window is not added.
set step 21.0
while {$added < 3 && $predicted_low < $window_low && $predicted_high + $step < $window_high} {
  set loads {}
  foreach iterm [$clock_root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  # Beside the port buffer, so that the new net takes the long wire to the taps and the old one is a stub.
  lassign [$port_buffer getLocation] x y
  insert_buffer -load_pins [get_pins $loads] -buffer_cell $delay_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_eco_delay_$added -net_name clock_eco_delay_net_$added
  foreach iterm [$clock_root getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set spot [free_spot $buffer [[$buffer getMaster] getWidth] $x $y]
  if {$spot eq ""} {
    puts "CLOCK ECO FAIL no free row space near the port buffer"
    exit 1
  }
  lassign $spot bx by orient
  $buffer setOrient $orient
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  # Legalised alone, with a site of padding, every other cell locked (flow/eco_route.tcl).
  eco_legalize $snapshot $::eco_padding
  lassign [$buffer getLocation] bx by
  puts "CLOCK ECO [$buffer getName] at [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] um"
  estimate_parasitics -placement
  lassign [insertion] low high
  set predicted_low [expr {$extracted_low + $low - $estimate_low}]
  set predicted_high [expr {$extracted_high + $high - $estimate_high}]
  incr added
  puts [format "CLOCK ECO %d delay buffers, predicted insertion %.1f to %.1f ps" $added $predicted_low $predicted_high]
}
if {$predicted_low < $window_low + $margin || $predicted_high > $window_high - $margin} {
  puts [format "CLOCK ECO WARNING predicted insertion %.1f to %.1f ps is not within %.0f to %.0f ps with %.0f ps margin" \
    $predicted_low $predicted_high $window_low $window_high $margin]
}

if {$added > 0} {
  check_placement -verbose
  global_connect

  set_thread_count $::env(NUM_CORES)
  eco_check_pin_access "CLOCK ECO" $snapshot

  # The router keeps old wires on every net whose pins moved, so those wires are removed first.
  foreach inst [eco_changed $snapshot] {
    puts "CLOCK ECO placed or moved [$inst getName]"
  }
  set touched [eco_touched_nets $snapshot $pin_counts]
  eco_destroy_wires $touched
  puts "CLOCK ECO nets rerouted [llength $touched]: [lmap net $touched {$net getName}]"
  global_route -end_incremental

  # DETAILED ROUTE WITH THE DRT-1231 RECOVERY
  eco_route "CLOCK ECO" $reports/5_4_clock_drc.rpt
  set markers 0
  if {[file exists $reports/5_4_clock_drc.rpt]} {
    set handle [open $reports/5_4_clock_drc.rpt]
    set markers [regexp -all {violation type} [read $handle]]
    close $handle
  }
  puts "CLOCK ECO router violations $markers"
}

report_design_area
write_db $::env(STAGE_OUT)

if {$added > 0} {
  fingerprint clock_eco -timing {ss ff} -drc $reports/5_4_clock_drc.rpt
} else {
  fingerprint clock_eco -timing {ss ff}
}
