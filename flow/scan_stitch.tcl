source $::env(FLOW_DIR)/load.tcl

set dbu [$block getDbUnitsPerMicron]
set chains_on_clk 15
set bin_height [expr {round(5.4 * $dbu)}]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Root port of a register clock, followed back through buffers, inverters and clock gates.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage must not drive a scan output port.
proc first_stage {name} {
  return [string match {u_*sync*.meta*} $name]
}

# SCAN FLOPS BY CLOCK
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $flops $root]} {
    error "scan flop [$inst getName] has clock root '$root'"
  }
  dict lappend flops $root $inst
}
puts "SCAN flops on clk [llength [dict get $flops clk]], on pclk [llength [dict get $flops pclk]]"

# SERPENTINE ORDER
# Flops are sorted into horizontal bins one row pair high, west to east in even bins and east to west in odd
# ones, so that consecutive flops of the order are neighbours.
proc serpentine {insts bin_height} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set bin [expr {$y / $bin_height}]
    set key [expr {$bin % 2 ? -$x : $x}]
    lappend keyed [list $bin $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# BRANCHES
# A scan link between two branches of the tree (the free tree and each clock gate's) saw 12 to 22 ps of
# skew at FF from the 5% clock derate on paths that split near the root, and 1,419 of r26's 1,467 scan hold
# buffers sat on such links. The flops of each branch therefore follow each other in the order, branch by
# branch from south to north by their mean row, each branch in serpentine order.
proc branch_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}
set branches [dict create]
foreach inst [dict get $flops clk] {
  dict lappend branches [branch_of $inst] $inst
}
set keyed {}
dict for {branch members} $branches {
  set rows 0.0
  foreach inst $members {
    set rows [expr {$rows + [lindex [centre $inst] 1]}]
  }
  lappend keyed [list [expr {$rows / [llength $members]}] $branch]
}
set ordered {}
foreach item [lsort -real -index 0 $keyed] {
  lappend ordered {*}[serpentine [dict get $branches [lindex $item 1]] $bin_height]
}
puts "SCAN clk flops in [dict size $branches] clock branches"

# CHAIN CUTS
set chains {}
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $chains_on_clk} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains_on_clk}]
  lappend chains [lrange $ordered $start [expr {$end - 1}]]
  set start $end
}
lappend chains [serpentine [dict get $flops pclk] $bin_height]

# A chain that would end on a first stage ends on the flop before it instead.
set fixed {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0 && [first_stage [[lindex $members $index] getName]]} {incr index -1} {}
  if {$index != $last} {
    set moved [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $moved
  }
  lappend fixed $members
}
set chains $fixed

# OLD SCAN OUTPUT TIES
set ties {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    lappend ties $net
  }
}
foreach net [lsort -unique $ties] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# PORT BUFFERS
proc port_buffer {name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $::port_buffer $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc inside_core {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}

# STITCH
set summary {}
for {set chain 0} {$chain < 16} {incr chain} {
  set members [lindex $chains $chain]

  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_bterm connect $in_net
  }
  set buffer [port_buffer scan_in_buffer_$chain [inside_core $in_bterm]]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous

  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set buffer [port_buffer scan_out_buffer_$chain [inside_core $out_bterm]]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm Y] connect $out_net
  $out_bterm connect $out_net

  set last [lindex $members end]
  lappend summary [format "SCAN chain %2d  %s  length %4d  first %s  last %s" $chain \
    [expr {$chain < $chains_on_clk ? "clk " : "pclk"}] [llength $members] \
    [[lindex $members 0] getName] [$last getName]]
  if {[first_stage [$last getName]]} {
    error "chain $chain ends on synchronizer stage [$last getName]"
  }
}
foreach line $summary {
  puts $line
}

# Every SI must now sit on a chain, with no flop left on its own QN.
set loose 0
foreach members $chains {
  foreach inst $members {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      incr loose
    }
  }
}
puts "SCAN flops left on their own QN: $loose"
if {$loose > 0} {
  error "$loose scan flops are not stitched"
}

# LEGALISATION
global_connect
detailed_placement
check_placement -verbose
report_design_area

write_db $::env(STAGE_OUT)

# STAGE FINGERPRINT (flow/fingerprint.tcl)
fingerprint scan_stitch
