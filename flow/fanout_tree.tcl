# TEST CONTROL TREES
# scan_en and test_mode are static in shift and held in function, so their trees are built for bounded depth,
# balanced delay and clean slew rather than speed. The timing report needs their case analysis removed.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set scene [sta::cmd_scene]
set wire_res [expr {[est::wire_signal_resistance $scene] * 1e-9}]  ;# kohm/um
set wire_cap [expr {[est::wire_signal_capacitance $scene] * 1e9}]  ;# fF/um

# TARGETS
# Every tree net aims at 40% of the library slew limit, which leaves the rest for routed wires. While the
# trees are planned, the slew at the farthest sink of a net is taken as the driver ramp R C and the wire
# term r x reach x C added in quadrature, and held to 90% of the target, since the driver also has an
# intrinsic ramp. A net drives at most 32 sinks, which keeps each group compact.
set tree_slew [expr {0.4 * [rsz::default_max_slew] * 1e12}]
set tree_fanout 32

# BUFFER SIZES
# Weakest first. The budget is the load a size drives to 90% of the target on a short net.
set tree_cells {}
foreach name {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L
  BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_L} {
  set drive [get_property [get_lib_pins */$name/Y] drive_resistance]
  lappend tree_cells [list $drive [dict create name $name drive $drive budget [expr {0.9 * $tree_slew / $drive}] \
    input [get_property [get_lib_pins */$name/A] capacitance] area [get_property [get_lib_cells */$name] area]]]
}
set tree_cells [lmap entry [lsort -real -decreasing -index 0 $tree_cells] {lindex $entry 1}]
set strongest [lindex $tree_cells end]

# BANK KEEPOUT
# The bank halos overlap, so they are merged into one keepout before buffers are pushed off them.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lassign $margins left bottom right top
  lappend keepouts [list [expr {double([$box xMin] - $left) / $dbu}] [expr {double([$box yMin] - $bottom) / $dbu}] \
    [expr {double([$box xMax] + $right) / $dbu}] [expr {double([$box yMax] + $top) / $dbu}]]
}
set merged 1
while {$merged} {
  set merged 0
  for {set i 0} {$i < [llength $keepouts] && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $keepouts] && !$merged} {incr j} {
      lassign [lindex $keepouts $i] a_left a_bottom a_right a_top
      lassign [lindex $keepouts $j] b_left b_bottom b_right b_top
      if {$a_left <= $b_right && $b_left <= $a_right && $a_bottom <= $b_top && $b_bottom <= $a_top} {
        set union [list [expr {min($a_left, $b_left)}] [expr {min($a_bottom, $b_bottom)}] \
          [expr {max($a_right, $b_right)}] [expr {max($a_top, $b_top)}]]
        set keepouts [lreplace [lreplace $keepouts $j $j] $i $i $union]
        set merged 1
      }
    }
  }
}

proc pin_cap {master pin} {
  if {![info exists ::pin_caps($master/$pin)]} {
    set ::pin_caps($master/$pin) [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
  }
  return $::pin_caps($master/$pin)
}

# The point of least Manhattan reach to the sinks, the centre of their box turned by 45 degrees.
proc middle {sinks} {
  set low_sum 1e30
  set high_sum -1e30
  set low_difference 1e30
  set high_difference -1e30
  foreach sink $sinks {
    lassign $sink x y
    set low_sum [expr {min($low_sum, $x + $y)}]
    set high_sum [expr {max($high_sum, $x + $y)}]
    set low_difference [expr {min($low_difference, $x - $y)}]
    set high_difference [expr {max($high_difference, $x - $y)}]
  }
  set sum [expr {($low_sum + $high_sum) / 2}]
  set difference [expr {($low_difference + $high_difference) / 2}]
  return [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
}

proc bounds {sinks} {
  lassign [lindex $sinks 0] left bottom
  set right $left
  set top $bottom
  foreach sink $sinks {
    lassign $sink x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  return [list $left $bottom $right $top]
}

# Load and reach of a net driven from x y. The wire is the larger of the half perimeter and 0.8 sqrt(n A),
# close to the length of a Steiner tree over n spread points.
proc net_load {sinks x y} {
  lassign [bounds [concat $sinks [list [list $x $y]]]] left bottom right top
  set pins 0.0
  set reach 0.0
  foreach sink $sinks {
    lassign $sink sink_x sink_y cap
    set pins [expr {$pins + $cap}]
    set reach [expr {max($reach, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set wire [expr {max($width + $height, 0.8 * sqrt([llength $sinks] * $width * $height))}]
  return [list [expr {$pins + $::wire_cap * $wire}] $reach]
}

# The size of a level is the one that needs the least buffer area, with the wire per sink taken from the
# spacing of the sinks.
proc level_cell {sinks} {
  lassign [bounds $sinks] left bottom right top
  set count [llength $sinks]
  set pins 0.0
  foreach sink $sinks {
    set pins [expr {$pins + [lindex $sink 2]}]
  }
  set spacing [expr {0.8 * sqrt(($right - $left) * ($top - $bottom) / $count)}]
  set per_sink [expr {$pins / $count + $::wire_cap * $spacing}]
  set best {}
  foreach cell $::tree_cells {
    set fanout [expr {max(1, min($::tree_fanout, int([dict get $cell budget] / $per_sink)))}]
    set area [expr {(($count + $fanout - 1) / $fanout) * [dict get $cell area]}]
    if {$best eq "" || $area < [lindex $best 2]} {
      set best [list $cell $fanout $area]
    }
  }
  return [lrange $best 0 1]
}

proc fits {sinks x y cell} {
  lassign [net_load $sinks $x $y] load reach
  set ramp [expr {[dict get $cell drive] * $load}]
  set wire [expr {$::wire_res * $reach * $load}]
  return [expr {hypot($ramp, $wire) <= 0.9 * $::tree_slew}]
}

proc fitting_cell {sinks x y} {
  foreach cell $::tree_cells {
    if {[fits $sinks $x $y $cell]} {
      return $cell
    }
  }
  return $::strongest
}

# The point on the way from x y to the target that is furthest along and still in reach of the strongest size.
proc toward {sinks x y target_x target_y} {
  set near 0.0
  set far 1.0
  for {set step 0} {$step < 20} {incr step} {
    set share [expr {($near + $far) / 2}]
    if {[fits $sinks [expr {$x + $share * ($target_x - $x)}] [expr {$y + $share * ($target_y - $y)}] $::strongest]} {
      set near $share
    } else {
      set far $share
    }
  }
  return [list [expr {$x + $near * ($target_x - $x)}] [expr {$y + $near * ($target_y - $y)}]]
}

# Sinks are split across the longer side of their box, in proportion to the groups each half needs, until
# every group fits one buffer of the level.
proc bisect {sinks fanout cell} {
  set count [llength $sinks]
  if {$count == 1 || ($count <= $fanout && [fits $sinks {*}[middle $sinks] $cell])} {
    return [list $sinks]
  }
  set groups [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set first [expr {max(1, min($count - 1, round(double($count) * ($groups / 2) / $groups)))}]
  lassign [bounds $sinks] left bottom right top
  set axis [expr {$right - $left >= $top - $bottom ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  return [concat [bisect [lrange $sorted 0 [expr {$first - 1}]] $fanout $cell] \
    [bisect [lrange $sorted $first end] $fanout $cell]]
}

# A point inside the core and off the banks, moved to the nearest free edge where needed.
proc free_point {x y} {
  set core $::core
  set x [expr {max([$core xMin] / double($::dbu) + 1.0, min([$core xMax] / double($::dbu) - 1.0, $x))}]
  set y [expr {max([$core yMin] / double($::dbu) + 0.5, min([$core yMax] / double($::dbu) - 0.5, $y))}]
  foreach keepout $::keepouts {
    lassign $keepout left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] [expr {$left - 1.0}] $y] [list [expr {$right - $x}] [expr {$right + 1.0}] $y] \
      [list [expr {$y - $bottom}] $x [expr {$bottom - 0.5}]] [list [expr {$top - $y}] $x [expr {$top + 0.5}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# A buffer centred on x y, snapped to the site grid. Detailed placement legalises it.
proc place_buffer {inst x y} {
  set master [$inst getMaster]
  set left [expr {round($x * $::dbu) - [$master getWidth] / 2}]
  set bottom [expr {round($y * $::dbu) - [$master getHeight] / 2}]
  set left [expr {[$::core xMin] + (($left - [$::core xMin]) / $::site_width) * $::site_width}]
  set bottom [expr {[$::core yMin] + (($bottom - [$::core yMin]) / $::row_height) * $::row_height}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

proc buffer_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set depth [expr {max($depth, 1 + [buffer_depth [[$inst findITerm Y] getNet]])}]
    }
  }
  return $depth
}

proc build_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  lassign [free_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]] port_x port_y

  # LOADS
  set sinks {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] \
      [pin_cap [[$inst getMaster] getName] [[$iterm getMTerm] getName]] $iterm]
  }
  set loads [llength $sinks]
  if {$loads == 0} {
    error "$port drives no loads"
  }

  # LEVELS
  # Each level groups its sinks, and the buffer of each group is a sink of the next level. The levels stop
  # when one buffer beside the port can drive every sink. A level of one group moves its buffer toward the
  # port, and a level where no two sinks could share a buffer moves each toward the middle of the sinks, in
  # both cases as far as the strongest size still drives the group.
  set levels {}
  while 1 {
    if {[llength $sinks] <= $::tree_fanout && [fits $sinks $port_x $port_y $::strongest]} {
      lappend levels [list [list $port_x $port_y [fitting_cell $sinks $port_x $port_y] $sinks]]
      break
    }
    if {[llength $levels] >= 16} {
      error "$port tree does not converge after 16 levels"
    }
    lassign [level_cell $sinks] cell fanout
    set groups [bisect $sinks $fanout $cell]
    set target {}
    if {[llength $groups] == 1} {
      set target [list $port_x $port_y]
    } elseif {[llength $groups] == [llength $sinks]} {
      set target [middle $sinks]
    }
    set level {}
    set next {}
    foreach group $groups {
      lassign [middle $group] x y
      if {$target ne ""} {
        lassign [toward $group $x $y {*}$target] x y
      }
      lassign [free_point $x $y] x y
      set cell [fitting_cell $group $x $y]
      lappend next [list $x $y [dict get $cell input] [llength $level]]
      lappend level [list $x $y $cell $group]
    }
    lappend levels $level
    set sinks $next
  }

  # BUFFERS AND NETS
  # Level 0 is the root. Nets and buffers are named apart, so that no net shares its name with an instance.
  set count [llength $levels]
  set insts {}
  set nets {}
  for {set k 0} {$k < $count} {incr k} {
    set level_insts {}
    set level_nets {}
    set index 0
    foreach group [lindex $levels $k] {
      lassign $group x y cell
      set depth [expr {$count - 1 - $k}]
      set inst_name ${port}_buffer_${depth}_$index
      set net_name ${port}_tree_${depth}_$index
      if {[$block findInst $inst_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
        error "$port tree exists already ($inst_name)"
      }
      set inst [odb::dbInst_create $block [$::db findMaster [dict get $cell name]] $inst_name]
      place_buffer $inst $x $y
      set net [odb::dbNet_create $block $net_name]
      [$inst findITerm Y] connect $net
      lappend level_insts $inst
      lappend level_nets $net
      incr index
    }
    lappend insts $level_insts
    lappend nets $level_nets
  }
  for {set k 0} {$k < $count} {incr k} {
    foreach group [lindex $levels $k] net [lindex $nets $k] {
      foreach sink [lindex $group 3] {
        set load [lindex $sink 3]
        if {$k == 0} {
          $load disconnect
          $load connect $net
        } else {
          [[lindex $insts [expr {$k - 1}] $load] findITerm A] connect $net
        }
      }
    }
  }
  [[lindex $insts end 0] findITerm A] connect $port_net
  return [list $loads $insts]
}

proc net_slew {inst} {
  set net [[$inst findITerm Y] getNet]
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# BUILD
set trees {}
foreach port {scan_en test_mode} {
  dict set trees $port [build_tree $port]
}
estimate_parasitics -placement

# SIZING
# Sizes are chosen on the estimate from the loads up, so that a parent is sized on the final input pins of
# its children. A master swap drops the estimate of the nets on that buffer, and the resizer refuses to
# start on dropped parasitics (EST-0104), so the estimate is renewed after every round of swaps.
set names [lmap cell $tree_cells {dict get $cell name}]
dict for {port tree} $trees {
  foreach level [lindex $tree 1] {
    while 1 {
      set swapped 0
      foreach inst $level {
        set next [expr {[lsearch -exact $names [[$inst getMaster] getName]] + 1}]
        if {$next < [llength $names] && [net_slew $inst] > $tree_slew} {
          $inst swapMaster [$db findMaster [lindex $names $next]]
          incr swapped
        }
      }
      if {$swapped == 0} {
        break
      }
      estimate_parasitics -placement
    }
  }
}

# REPORT
sta::find_timing
dict for {port tree} $trees {
  lassign $tree loads levels
  set insts [concat {*}$levels]
  set port_pin [sta::get_port_pin [get_ports $port]]
  set start [expr {max([get_property $port_pin arrival_max_rise], [get_property $port_pin arrival_max_fall])}]
  set early 1e30
  set late -1e30
  set slew 0.0
  foreach inst $insts {
    set slew [expr {max($slew, [net_slew $inst])}]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match ${port}_buffer_* [$load getName]]} {
        continue
      }
      set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $start}]
      set early [expr {min($early, $arrival)}]
      set late [expr {max($late, $arrival)}]
    }
  }
  if {abs($late) > 1e6} {
    error "$port has no arrival; the trees must be built after unset_case_analysis"
  }
  puts [format "FANOUT TREE %s loads %d, levels %d, buffers %d, max depth %d, arrival min/max %.1f/%.1f ps at SS (estimate), max slew %.1f ps" \
    $port $loads [llength $levels] [llength $insts] [buffer_depth [[$block findBTerm $port] getNet]] $early $late $slew]
}
