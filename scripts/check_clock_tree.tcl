source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
set routed [expr {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""}]
# PARASITICS
# A routed database is judged on its own SPEF, read before the SDC so that at_mean_arrival picks the ports'
# reference register from wired arrivals (F11, doc/design_review.rst). Anything earlier is judged on placement
# estimates, made after the SDC has named the clock nets, which take the clock wire figures.
if {$routed} {
  foreach scene {ss ff} {
    read_spef -corner $scene $::env(CLOCK_TREE_SPEF)
  }
}
read_sdc $::env(SDC_FILE)
if {!$routed} {
  estimate_parasitics -placement
}

set window [expr {[info exists ::env(CLOCK_WINDOW_PS)] ? $::env(CLOCK_WINDOW_PS) : "280 350"}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80}]
lassign $window earliest latest


proc clock_arrival {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

# LATENCY AT EVERY SINK
# report_clock_latency covers every clk sink, the bank clock pins included. The window and the skew are judged
# at nominal delays, since the bank target of 285 ps would read 271 ps under the 5% early derate. The derated
# figures are printed first for the record, and OCV itself is judged by the timing checks.
proc measure {label judge} {
  global block earliest latest skew_limit
  set failures 0
  foreach scene {ss ff} {
    sta::with_output_to_variable text [list report_clock_latency -clock clk -scene $scene]
    set rise [lindex [regexp -inline {rise -> rise.*?\n\n} $text] 0]
    if {![regexp {\n\s*([-0-9.]+)\s+network latency (\S+)} $rise -> low low_sink] ||
        ![regexp {\n\s+([-0-9.]+) network latency (\S+)} $rise -> high high_sink] ||
        ![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $rise -> low high]} {
      puts "CLOCK TREE $label $scene: no latency report for clk"
      incr failures
      continue
    }
    set skew [expr {$high - $low}]
    puts [format "CLOCK TREE %s %s clk insertion %.1f to %.1f ps, skew %.1f ps" $label $scene $low $high $skew]
    puts "CLOCK TREE $label $scene earliest $low_sink, latest $high_sink"

    set bank_low 1e9
    set bank_high -1e9
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
      }
      foreach pin {rclk wclk} {
        lassign [clock_arrival [get_pins [$inst getName]/$pin] $scene] early late
        if {$early eq ""} {
          puts "FAIL [$inst getName]/$pin has no clk arrival"
          incr failures
          continue
        }
        set bank_low [expr {min($bank_low, $early)}]
        set bank_high [expr {max($bank_high, $late)}]
      }
    }
    puts [format "CLOCK TREE %s %s bank clock pins %.1f to %.1f ps" $label $scene $bank_low $bank_high]

    # Only the slow corner is judged. The fast figures are for the record.
    if {!$judge || $scene ne "ss"} {
      continue
    }
    if {$low < $earliest || $high > $latest} {
      puts [format "FAIL insertion %.1f to %.1f ps, outside %s to %s ps" $low $high $earliest $latest]
      incr failures
    }
    if {$skew > $skew_limit} {
      puts [format "FAIL skew %.1f ps over %s ps" $skew $skew_limit]
      incr failures
    }
  }
  return $failures
}

set failures [measure derated 0]
foreach derate {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $derate $kind 1.0
  }
  set_timing_derate $derate -cell_delay 1.0 [get_lib_cells */fakeregfile_128x64]
}
incr failures [measure nominal 1]

if {$failures > 0} {
  puts "CHECK CLOCK TREE FAIL $failures"
  exit 1
}
puts "CHECK CLOCK TREE PASS"
