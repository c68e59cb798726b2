source $::env(FLOW_DIR)/load_corners.tcl
read_sdc $::env(SDC_FILE)
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set dbu [$block getDbUnitsPerMicron]

set bank_target 285.0           ;# ps at SS, bank rclk and wclk
set launch_target 335.0         ;# ps at SS, registers that drive bank inputs
set skew_buffer BUFx4_ASAP7_75t_L

# Late rising arrival of clk at a pin in ps, empty where clk does not reach it.
proc clock_arrival {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

proc distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# BANK CLOCK PINS OFF THE TREE
# The tree builder puts the banks on a macro tree of their own, which clocked them far from the registers.
# Their clock pins come off here and go back on the register tree at a chosen arrival.
set banks [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]
foreach name $banks {
  set inst [$block findInst $name]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scene ss

# CLOCK PORT BUFFER
# The tree roots sit at the middle of their sinks, far from the clk pin, and the port's BUFx2 driving cell
# spent about 180 ps on that wire. A BUFx12 beside the pin takes the wire instead. It is added after the
# tree, because the builder does not trace a clock through a buffer that is already there.
set bterm [$block findBTerm clk]
set box [$bterm getBBox]
set core [$block getCoreArea]
set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
insert_buffer -net clk -buffer_cell BUFx12_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -buffer_name clk_port_buffer -net_name clk_port
set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set clock_root [[$port_buffer findITerm Y] getNet]
detailed_placement
estimate_parasitics -placement
report_clock_latency -scene ss

# CLOCK NET MAP
# Nets reached from the port buffer through buffers alone carry the free clock. A net behind a clock
# gate never takes a bank.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_nets_below {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found $out
        lappend queue $out
      }
    }
  }
  return $found
}

proc register_pins_below {net} {
  set pins {}
  foreach below [buffer_nets_below $net] {
    foreach iterm [$below getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [[$iterm getInst] getName]/CLK
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival [get_pins $pin] ss]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

proc net_arrival {net} {
  if {[$net getName] eq "clk"} {
    return 0.0
  }
  set driver [driver_of $net]
  return [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] ss]
}

# Moves a pin to the free clock net within reach whose arrival is nearest to the target.
proc hang {iterm target} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_cost 1e9
  set best_arrival 0
  foreach net [buffer_nets_below $::clock_root] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [net_arrival $net]
    if {$arrival eq ""} {
      continue
    }
    set reach [expr {double([distance [$driver getInst] $x $y]) / $::dbu}]
    if {$reach > 60.0} {
      continue
    }
    set cost [expr {abs($arrival + 0.2 * $reach - $target) + 0.2 * $reach}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq "NULL"} {
    error "no free clock net near [[$iterm getInst] getName]"
  }
  $iterm disconnect
  $iterm connect $best
  return [format "%s on %s (%.1f ps for %.1f ps)" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [$best getName] $best_arrival $target]
}

# REGISTER ARRIVAL
set register_mean [mean_arrival [register_pins_below $clock_root]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [clock_arrival [get_pins [$inst getName]/CLK] ss] ne ""} {
    puts [format "CTS gate %s registers mean %.1f ps" [$inst getName] \
      [mean_arrival [register_pins_below [[$inst findITerm GCLK] getNet]]]]
  }
}
puts [format "CTS free registers mean %.1f ps" $register_mean]
# The targets assume registers near 300 ps. A later tree keeps the banks 50 ps ahead of the registers.
set bank_target [expr {max($bank_target, $register_mean - 50.0)}]
set launch_target [expr {max($launch_target, $register_mean)}]

# BANKS ON THE REGISTER TREE
foreach name $banks {
  set inst [$block findInst $name]
  foreach pin {rclk wclk} {
    puts "CTS [hang [$inst findITerm $pin] [expr {$bank_target - 5.0}]]"
  }
}
estimate_parasitics -placement

# LATE LAUNCH INTO THE BANKS
# Registers that drive bank inputs are clocked late through one buffer for each leaf net, which gives the
# banks' 50 ps hold at FF without delay cells on the data.
proc launchers_of {iterm levels} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $levels == 0} {
    return {}
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    return [list [$inst getName]]
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[launchers_of $input [expr {$levels - 1}]]
    }
  }
  return $found
}

set launchers {}
foreach name $banks {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && ![string match *clk [[$iterm getMTerm] getName]]} {
      lappend launchers {*}[launchers_of $iterm 4]
    }
  }
}
set launchers [lsort -unique $launchers]
set by_net [dict create]
foreach name $launchers {
  set clock_net [[[$block findInst $name] findITerm CLK] getNet]
  dict lappend by_net [$clock_net getName] $name/CLK
}
set index 0
dict for {net_name pins} $by_net {
  set late [clock_arrival [get_pins [lindex $pins 0]] ss]
  if {$late ne "" && $late >= $launch_target - 10.0} {
    continue
  }
  insert_buffer -load_pins [get_pins $pins] -buffer_cell $skew_buffer \
    -buffer_name bank_launch_skew_$index -net_name bank_launch_clock_$index
  incr index
}
puts "CTS bank launch registers [llength $launchers] on [dict size $by_net] leaf nets, skew buffers $index"

# TIMING WITH THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement
report_clock_latency -scene ss
report_clock_latency -scene ff
foreach scene {ss ff} {
  puts [format "CTS %s before repair setup wns %.1f ps, hold wns %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# ELECTRICAL REPAIR
# The stitched chains add long wires from the scan ports to the first and last flops.
repair_design

# REPAIR AT SS AND FF
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
foreach scene {ss ff} {
  puts [format "CTS %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -violators
report_design_area

write_db $::env(STAGE_OUT)
