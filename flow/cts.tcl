source $::env(FLOW_DIR)/load_corners.tcl
read_sdc $::env(SDC_FILE)
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set dbu [$block getDbUnitsPerMicron]

set window_low 285.0            ;# ps at SS, earliest register, 5 ps inside the window
set window_high 345.0           ;# ps at SS, latest register, 5 ps inside the window
set bank_target 288.0           ;# ps at SS, bank rclk and wclk
set launch_target 335.0         ;# ps at SS, registers that drive bank inputs
set skew_buffer BUFx4_ASAP7_75t_L
set feed_buffer BUFx12_ASAP7_75t_L
set bank_feed_buffer BUFx12_ASAP7_75t_L
set bank_feed_delay 20.0        ;# ps at SS through a bank clock buffer
set bank_gate_delay 55.0        ;# ps at SS that a bank clock gate adds ahead of its feed buffer
set feed_delay 55.0             ;# ps at SS through a gate feed buffer

# Nominal rising arrival of clk at a pin in ps, empty where clk does not reach it. The targets are nominal,
# so the mean of the early and late arrivals is taken, which cancels the 5% derates.
proc clock_arrival {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Nets that insert_buffer adds to the tree are signal nets, and those are estimated with signal wire
# parasitics, which put the port net 7 ps late. Every net of the tree is marked as a clock net first.
proc estimate_clock_tree {} {
  set port_net [[$::block findBTerm clk] getNet]
  set queue [list $port_net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* [$master getName]] && $pin eq "A"} {
        set out [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        set out [[[$iterm getInst] findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
  estimate_parasitics -placement
}

proc distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# BANK CLOCK GATES OFF THE TREE
# Each bank clock pin has a clock gate of its own, which the tree builder would treat as any other gate and
# hang far from the registers. The bank gates come off the tree here and go back on the register tree at a
# chosen arrival.
set banks [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]
set bank_gates [dict create]
foreach name $banks {
  set inst [$block findInst $name]
  foreach pin {rclk wclk} {
    set gate NULL
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL"} {
      error "no clock gate drives $name/$pin"
    }
    dict set bank_gates $name/$pin [$gate getName]
    [$gate findITerm CLK] disconnect
  }
}

# WEST AND EAST TRUNK
# The bank block splits the register field in two. One tree over both halves put its branch points on the
# block's west edge, and the east half came out 30 to 60 ps late. Each half gets a tap buffer and a tree of its
# own. The clock gates come off the tree here and go back on it at an arrival chosen from their own branch delay.
set tree_options {}
set gate_pins {}
set bank_west 1e12
set bank_east 0
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set bank_west [expr {min($bank_west, [$box xMin])}]
  set bank_east [expr {max($bank_east, [$box xMax])}]
}
set split [expr {($bank_west + $bank_east) / 2}]
set port_net [$block findNet clk]
set sides [dict create west {} east {}]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins [list [$inst getName] [$iterm getMTerm]]
    continue
  }
  set box [$inst getBBox]
  dict lappend sides [expr {([$box xMin] + [$box xMax]) / 2 < $split ? "west" : "east"}] $iterm
}
foreach entry $gate_pins {
  [[$block findInst [lindex $entry 0]] findITerm CLK] disconnect
}

set tap_master [$db findMaster BUFx12_ASAP7_75t_L]
set tree_nets {}
foreach side {west east} {
  set net [odb::dbNet_create $block clk_$side]
  $net setSigType CLOCK
  set tap [odb::dbInst_create $block $tap_master clock_tap_$side]
  [$tap findITerm A] connect $port_net
  [$tap findITerm Y] connect $net
  set x 0.0
  set y 0.0
  foreach iterm [dict get $sides $side] {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    $iterm disconnect
    $iterm connect $net
  }
  set count [llength [dict get $sides $side]]
  $tap setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
  $tap setPlacementStatus PLACED
  lappend tree_nets clk_$side
  puts "CTS tap $side [llength [dict get $sides $side]] sinks"
}
global_connect
detailed_placement

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni [dict values $bank_gates]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets pclk
lappend tree_options -clk_nets [join $tree_nets " "]

# CLOCK TREE
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets {*}$tree_options
set_propagated_clock [all_clocks]
estimate_clock_tree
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
estimate_clock_tree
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

# Free clock net within reach whose arrival is nearest to the target. A gate's feed and pad nets are left
# out, since a load there makes that gate's registers late.
proc nearest_net {iterm target} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_cost 1e9
  foreach net [buffer_nets_below $::clock_root] {
    if {[string match clock_gate_* [$net getName]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [net_arrival $net]
    if {$arrival eq ""} {
      continue
    }
    set reach [expr {double([distance [$driver getInst] $x $y]) / $::dbu}]
    if {$reach > $::hang_reach} {
      continue
    }
    set cost [expr {abs($arrival + 0.2 * $reach - $target) + 0.2 * $reach}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "no free clock net near [[$iterm getInst] getName]"
  }
  return $best
}

# Moves a pin to the free clock net within reach whose arrival is nearest to the target, leaving out the
# gates' feed and pad nets.
proc hang {iterm target} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_cost 1e9
  set best_arrival 0
  foreach net [buffer_nets_below $::clock_root] {
    if {[string match clock_gate_* [$net getName]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [net_arrival $net]
    if {$arrival eq ""} {
      continue
    }
    set reach [expr {double([distance [$driver getInst] $x $y]) / $::dbu}]
    if {$reach > $::hang_reach} {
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

# Delay buffers at the clock pin of each gate whose registers land more than 8 ps ahead of the mean.
proc pad_gates {gate_pins register_mean} {
  for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach entry $gate_pins {
      set inst [$::block findInst [lindex $entry 0]]
      set gated [mean_arrival [register_pins_below [[$inst findITerm GCLK] getNet]]]
      if {$gated > $register_mean - 8.0} {
        continue
      }
      insert_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_cell $::skew_buffer \
        -buffer_name clock_gate_pad_$::gate_pad -net_name clock_gate_pad_net_$::gate_pad
      incr ::gate_pad
      incr added
    }
    if {$added == 0} {
      break
    }
    estimate_clock_tree
  }
  foreach entry $gate_pins {
    set inst [$::block findInst [lindex $entry 0]]
    puts [format "CTS gate %s clock %.1f ps registers %.1f ps" [$inst getName] \
      [clock_arrival [get_pins [$inst getName]/CLK] ss] [mean_arrival [register_pins_below [[$inst findITerm GCLK] getNet]]]]
  }
  puts "CTS gate delay buffers $::gate_pad"
}
set ::gate_pad 0

# REGISTER ARRIVAL
set ::hang_reach 60.0
set register_mean [mean_arrival [register_pins_below $clock_root]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [clock_arrival [get_pins [$inst getName]/CLK] ss] ne ""} {
    puts [format "CTS gate %s registers mean %.1f ps" [$inst getName] \
      [mean_arrival [register_pins_below [[$inst findITerm GCLK] getNet]]]]
  }
}
puts [format "CTS free registers mean %.1f ps" $register_mean]

# TAP BALANCE AND GATES ON THE TREE
# A delay buffer goes ahead of the earlier tap until the halves agree. Each gate is then hung where its
# registers land at the free registers' mean, in two passes, the second with the branch delay just measured.
set tap_delay 0
while {$tap_delay < 4} {
  set west_mean [mean_arrival [register_pins_below [$block findNet clk_west]]]
  set east_mean [mean_arrival [register_pins_below [$block findNet clk_east]]]
  puts [format "CTS tap means west %.1f ps, east %.1f ps" $west_mean $east_mean]
  if {abs($west_mean - $east_mean) < 12.0} {
    break
  }
  set early [expr {$west_mean < $east_mean ? "west" : "east"}]
  insert_buffer -load_pins [get_pins clock_tap_$early/A] -buffer_cell BUFx12_ASAP7_75t_L \
    -buffer_name clock_tap_delay_$tap_delay -net_name clock_tap_delay_net_$tap_delay
  detailed_placement
  estimate_clock_tree
  incr tap_delay
}

set ::hang_reach 100.0
set branch_delay [dict create]
foreach entry $gate_pins {
  set inst [$block findInst [lindex $entry 0]]
  puts "CTS [hang [$inst findITerm CLK] [expr {$register_mean - 90.0}]]"
}
estimate_clock_tree
foreach entry $gate_pins {
  set inst [$block findInst [lindex $entry 0]]
  set gated [mean_arrival [register_pins_below [[$inst findITerm GCLK] getNet]]]
  set clock_in [clock_arrival [get_pins [$inst getName]/CLK] ss]
  dict set branch_delay [$inst getName] [expr {$gated - $clock_in}]
  puts [format "CTS gate %s branch delay %.1f ps" [$inst getName] [expr {$gated - $clock_in}]]
}

# The trial hang loaded the upper tree and moved the free registers, so the gates come off again and are
# fed through one buffer for each chosen tree net, which keeps their wires off the tree.
foreach entry $gate_pins {
  [[$block findInst [lindex $entry 0]] findITerm CLK] disconnect
}
estimate_clock_tree
set register_mean [mean_arrival [register_pins_below $clock_root]]
puts [format "CTS free registers mean %.1f ps without the gates" $register_mean]
set groups [dict create]
foreach entry $gate_pins {
  set inst [$block findInst [lindex $entry 0]]
  set target [expr {$register_mean - [dict get $branch_delay [$inst getName]] - $feed_delay}]
  set net [nearest_net [$inst findITerm CLK] $target]
  dict lappend groups [$net getName] [$inst getName]
}
set feed_master [$db findMaster $feed_buffer]
set index 0
dict for {net_name gate_names} $groups {
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  set feed [odb::dbInst_create $block $feed_master clock_gate_feed_$index]
  set feed_net [odb::dbNet_create $block clock_gate_feed_net_$index]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $net
  [$feed findITerm Y] connect $feed_net
  set x 0.0
  set y 0.0
  foreach name $gate_names {
    set box [[$block findInst $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    [[$block findInst $name] findITerm CLK] connect $feed_net
  }
  $feed setLocation [expr {int($x / [llength $gate_names])}] [expr {int($y / [llength $gate_names])}]
  $feed setPlacementStatus PLACED
  puts "CTS feed $index on $net_name: $gate_names"
  incr index
}
global_connect
detailed_placement
estimate_clock_tree

# A feed whose nearest tree net lay far off landed its gate up to 58 ps late. Such a feed is hung again,
# 15 ps earlier than its latest gate needs and with a longer reach, and the gate delay buffers below take up
# the rest.
set ::hang_reach 160.0
for {set round 0} {$round < 2} {incr round} {
  foreach feed [$block getInsts] {
    if {![string match clock_gate_feed_* [$feed getName]]} {
      continue
    }
    set late -1e9
    foreach net [buffer_nets_below [[$feed findITerm Y] getNet]] {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gated [mean_arrival [register_pins_below [[[$iterm getInst] findITerm GCLK] getNet]]]
          set late [expr {max($late, $gated - $register_mean)}]
        }
      }
    }
    if {$late > 10.0} {
      set now [net_arrival [[$feed findITerm A] getNet]]
      puts [format "CTS %s late by %.1f ps, %s" [$feed getName] $late [hang [$feed findITerm A] [expr {$now - $late - 15.0}]]]
    }
  }
  estimate_clock_tree
}
set ::hang_reach 100.0

# The feeds aim early. A gate whose registers still land early gets delay buffers at its clock pin.
pad_gates $gate_pins $register_mean
detailed_placement
estimate_clock_tree
set register_mean [mean_arrival [register_pins_below $clock_root]]
puts [format "CTS free registers mean %.1f ps after the gates" $register_mean]

# The feeds slowed the upper tree, so the gates are checked again against the new mean.
pad_gates $gate_pins $register_mean
detailed_placement
estimate_clock_tree
set register_mean [mean_arrival [register_pins_below $clock_root]]
puts [format "CTS free registers mean %.1f ps after the gate delays" $register_mean]
# ROOT DELAY
# Buffers ahead of both taps lift a tree that came out early for the window, as long as its latest
# register stays clear of the window's end. This waits for the gates, because their feeds load the upper
# tree and moved the registers 16 ps later.
proc register_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [clock_arrival [get_pins $pin] ss]
    if {$arrival ne ""} {
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  return [list $low $high]
}

set root_delay 0
set root_step 21.0              ;# ps at SS through one BUFx12 ahead of the taps
# The bank feeds, the launch skew and the repair then moved the latest register 12.5 ps later in r26 and
# 15.7 ps later on the first tree with bank clock gates, where a root buffer taken on a 10 ps reserve put it
# at 348.5 ps.
set root_reserve 16.0           ;# ps the bank feeds and launch skew add to the latest register
while {$root_delay < 3} {
  lassign [arrival_range [register_pins]] low high
  puts [format "CTS registers %.1f to %.1f ps" $low $high]
  if {$low >= $window_low || $high + $root_step > $window_high - $root_reserve} {
    break
  }
  set loads {}
  foreach iterm [$clock_root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  insert_buffer -load_pins [get_pins $loads] -buffer_cell BUFx12_ASAP7_75t_L \
    -buffer_name clock_root_delay_$root_delay -net_name clock_root_delay_net_$root_delay
  detailed_placement
  estimate_clock_tree
  incr root_delay
}
set register_mean [mean_arrival [register_pins_below $clock_root]]
puts [format "CTS free registers mean %.1f ps after %d root delay buffers" $register_mean $root_delay]

# The targets assume registers near 300 ps. A later tree keeps the banks 50 ps ahead of the registers.
set bank_target [expr {max($bank_target, $register_mean - 50.0)}]
set launch_target [expr {max($launch_target, $register_mean)}]

# BANKS ON THE REGISTER TREE
# Each bank clock pin is 25 fF, which slowed whatever leaf net it was hung on. Every pin gets a buffer of its
# own beside the bank, behind the pin's clock gate, and the gate is hung on the tree. Pins that still land
# early get a delay buffer ahead of their gate. The first gated tree measured 30 to 35 ps through the gate and
# 37 to 42 ps through the feed behind it, whose input the gate drives slowly, so the gate and its feed take
# about 75 ps where a feed alone took 20 ps. Aimed 30 ps late, the gates were hung again on the trunk, whose
# added load made every register later.
set feed_master [$db findMaster $bank_feed_buffer]
set index 0
foreach name $banks {
  set inst [$block findInst $name]
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set gate [$block findInst [dict get $bank_gates $name/$pin]]
    set gate_net [$iterm getNet]
    set feed [odb::dbInst_create $block $feed_master bank_clock_feed_$index]
    set feed_net [odb::dbNet_create $block bank_clock_feed_net_$index]
    $feed_net setSigType CLOCK
    $gate_net setSigType CLOCK
    $iterm disconnect
    [$feed findITerm A] connect $gate_net
    [$feed findITerm Y] connect $feed_net
    $iterm connect $feed_net
    set box [$iterm getBBox]
    set x [expr {[$box xMin] < [[$inst getBBox] xMin] + 1000 ? [$box xMin] - 2000 : [$box xMax] + 500}]
    $feed setLocation $x [$box yMin]
    $feed setPlacementStatus PLACED
    $gate setLocation [expr {[$box xMin] < [[$inst getBBox] xMin] + 1000 ? $x - 2000 : $x + 2000}] [$box yMin]
    incr index
  }
}
global_connect
detailed_placement
estimate_clock_tree
foreach name $banks {
  foreach pin {rclk wclk} {
    set gate [$block findInst [dict get $bank_gates $name/$pin]]
    puts "CTS [hang [$gate findITerm CLK] [expr {$bank_target - $bank_feed_delay - $bank_gate_delay}]]"
  }
}
estimate_clock_tree

# The wire to a distant tree net and the load it adds there cost more than the feed delay allows, and the
# pins came out up to 30 ps late. Each late gate is hung again, earlier by what its pin missed.
for {set round 0} {$round < 2} {incr round} {
  foreach name $banks {
    foreach pin {rclk wclk} {
      set gate [$block findInst [dict get $bank_gates $name/$pin]]
      set late [expr {[clock_arrival [get_pins $name/$pin] ss] - $bank_target}]
      if {$late > 5.0} {
        set now [net_arrival [[$gate findITerm CLK] getNet]]
        puts "CTS [hang [$gate findITerm CLK] [expr {$now - $late}]]"
      }
    }
  }
  estimate_clock_tree
}
set pad 0
foreach name $banks {
  foreach pin {rclk wclk} {
    set gate [$block findInst [dict get $bank_gates $name/$pin]]
    for {set round 0} {$round < 3} {incr round} {
      if {[clock_arrival [get_pins $name/$pin] ss] >= $bank_target - 3.0} {
        break
      }
      insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $skew_buffer \
        -buffer_name bank_clock_pad_$pad -net_name bank_clock_pad_net_$pad
      incr pad
      estimate_clock_tree
    }
    puts [format "CTS bank %s/%s at %.1f ps" $name $pin [clock_arrival [get_pins $name/$pin] ss]]
  }
}
puts "CTS bank delay buffers $pad"
detailed_placement
estimate_clock_tree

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
estimate_clock_tree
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

# WINDOW
# The bank feeds, the launch skew and the repair move the tree after the root delay is set. The window is
# measured as the clock tree check measures it: a root delay buffer is taken out where the tree came out
# late, and the port buffer and a port delay buffer are chosen for the margin at both ends.
proc insertion {} {
  foreach derate {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $derate $kind 1.0
    }
    set_timing_derate $derate -cell_delay 1.0 [get_lib_cells */fakeregfile_128x64]
  }
  sta::with_output_to_variable text [list report_clock_latency -clock clk -scene ss]
  read_sdc $::env(SDC_FILE)
  set rise [lindex [regexp -inline {rise -> rise.*?\n\n} $text] 0]
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $rise -> low high]} {
    error "no latency report for clk"
  }
  return [list $low $high]
}
estimate_clock_tree
lassign [insertion] low high
puts [format "CTS insertion %.1f to %.1f ps" $low $high]
if {$high > $window_high && $root_delay > 0 && $low - $root_step >= $window_low - 3.0} {
  # insert_buffer adds a number to the name it is given, so the buffer is found on the net and taken out by hand.
  foreach iterm [$clock_root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clock_root_delay_* [$inst getName]]} {
      set below [[$inst findITerm Y] getNet]
      foreach load [$below getITerms] {
        if {[$load isInputSignal]} {
          set load_inst [$load getInst]
          set load_pin [$load getMTerm]
          $load disconnect
          [$load_inst getITerm $load_pin] connect $clock_root
        }
      }
      puts "CTS removed [$inst getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
      break
    }
  }
  incr root_delay -1
}

# PORT STAGE
# The window is judged as the clock tree check judges the routed tree. Run r17 built this tree and routed
# it: the extraction read 9.1 ps later than this estimate at the earliest sink and 8.0 ps later at the
# latest, most of it on the long root and tap nets (runs/r17_make_signoff.rst), and the tree came out at
# 296.7 to 350.9 ps. Those offsets are added before a margin is judged. The port buffer's size and Vt are
# chosen first, for the largest margin at both ends. Where that leaves less than 5 ps, one buffer between
# the clk port and the port buffer is tried as well; it lifts every sink by 14 to 24 ps.
set offset_low 9.1
set offset_high 8.0
set check_low 280.0
set check_high 350.0
proc window_margin {low high} {
  return [expr {min($low + $::offset_low - $::check_low, $::check_high - $high - $::offset_high)}]
}
set port_net [[$block findBTerm clk] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set port_cells {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set best_port [[$port_buffer getMaster] getName]
set best_margin [window_margin $low $high]
puts [format "CTS port buffer %s: %.1f to %.1f ps, margin %.1f ps" $best_port $low $high $best_margin]
foreach cell $port_cells {
  set master [$db findMaster $cell]
  if {$cell eq [[$port_buffer getMaster] getName] || $master eq "NULL"} {
    continue
  }
  $port_buffer swapMaster $master
  estimate_clock_tree
  lassign [insertion] cell_low cell_high
  set cell_margin [window_margin $cell_low $cell_high]
  puts [format "CTS port buffer %s: %.1f to %.1f ps, margin %.1f ps" $cell $cell_low $cell_high $cell_margin]
  if {$cell_margin > $best_margin} {
    set best_margin $cell_margin
    set best_port $cell
  }
}
$port_buffer swapMaster [$db findMaster $best_port]
puts [format "CTS port buffer %s %s, margin %.1f ps" [$port_buffer getName] $best_port $best_margin]

set port_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The smallest lift of a port delay buffer was 13.7 ps (BUFx3, r17), so one is tried only where the high end
# has room for it.
set port_delay_lift 13.7
estimate_clock_tree
lassign [insertion] low high
set low_margin [expr {$low + $offset_low - $check_low}]
set high_margin [expr {$check_high - $high - $offset_high}]
set best_cell ""
if {$best_margin < 5.0 && min($low_margin + $port_delay_lift, $high_margin - $port_delay_lift) > $best_margin} {
  insert_buffer -load_pins [get_pins [$port_buffer getName]/A] -buffer_cell BUFx6f_ASAP7_75t_L \
    -buffer_name clock_port_delay -net_name clock_port_delay_net
  # insert_buffer adds a number to the name it is given, so the buffer is found as the port buffer's driver.
  set port_delay [[driver_of [[$port_buffer findITerm A] getNet]] getInst]
  foreach cell $port_delay_cells {
    $port_delay swapMaster [$db findMaster $cell]
    estimate_clock_tree
    lassign [insertion] cell_low cell_high
    set cell_margin [window_margin $cell_low $cell_high]
    puts [format "CTS port delay %s: %.1f to %.1f ps, margin %.1f ps" $cell $cell_low $cell_high $cell_margin]
    if {$cell_margin > $best_margin} {
      set best_margin $cell_margin
      set best_cell $cell
    }
  }
  if {$best_cell eq ""} {
    set below [[$port_delay findITerm Y] getNet]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $port_net
    odb::dbInst_destroy $port_delay
    odb::dbNet_destroy $below
    estimate_clock_tree
    puts "CTS port delay left out"
  } else {
    $port_delay swapMaster [$db findMaster $best_cell]
    puts "CTS port delay [$port_delay getName] $best_cell"
  }
} else {
  puts [format "CTS port delay not tried: margins %.1f ps low, %.1f ps high" $low_margin $high_margin]
}
detailed_placement
check_placement -verbose
estimate_clock_tree
lassign [insertion] low high
puts [format "CTS insertion %.1f to %.1f ps with %d root delay buffers, port buffer %s, port delay %s" $low $high \
  $root_delay $best_port [expr {$best_cell ne "" ? $best_cell : "none"}]]

# REPORT
estimate_clock_tree
foreach scene {ss ff} {
  puts [format "CTS %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -violators
report_design_area

write_db $::env(STAGE_OUT)

# STAGE FINGERPRINT (flow/fingerprint.tcl)
fingerprint cts -timing {ss ff}
