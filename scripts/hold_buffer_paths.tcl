source $::env(FLOW_DIR)/load_corners.tcl
set dbu [$block getDbUnitsPerMicron]
set stage [file tail $::env(STAGE_IN)]
set spef [expr {[info exists ::env(HOLD_PATHS_SPEF)] ? $::env(HOLD_PATHS_SPEF) : ""}]

proc fail {message} {
  puts "HOLD PATHS FAIL: $message"
  exit 1
}

# PARASITICS
# They go in ahead of the SDC, because at_mean_arrival picks the port reference register from the clock
# arrivals present when the SDC is read. Without a SPEF the tree is estimated as the tree stage does it,
# with every net of the tree marked as a clock net first.
if {$spef ne ""} {
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
} else {
  set queue [list [[$block findBTerm clk] getNet]]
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

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# HOLD BUFFERS
set buffers {}
set buffer_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    fail "[$inst getName] is a [$master getName], not a buffer"
  }
  lappend buffers [$inst getName]
  set area([$inst getName]) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set buffer_area [expr {$buffer_area + $area([$inst getName])}]
}
if {![llength $buffers]} {
  fail "no hold buffer in $stage"
}
set logged ""
if {[info exists ::env(HOLD_PATHS_LOG)] && $::env(HOLD_PATHS_LOG) ne ""} {
  set stream [open $::env(HOLD_PATHS_LOG)]
  set logged 0
  foreach {line count} [regexp -all -inline -line {Inserted (\d+) hold buffers} [read $stream]] {
    incr logged $count
  }
  close $stream
}

# PATH FIGURES
# Figures are read back from the path's own report, in ps. The data delay runs from the launch clock pin,
# or for a port from the end of its external delay, to the capture pin. The need is the data delay that
# gives zero hold slack, and the bare delay leaves out the hold buffers' own cell delays.
set options {-format full -digits 3}
sta::parse_report_path_options report_checks options full 0

proc report_value {text label} {
  set found {}
  foreach {line value} [regexp -all -inline -line "^\\s*(-?\\d+\\.\\d+)\\s+(?:-?\\d+\\.\\d+\\s+)?(?:\[\\^v\]\\s+)?$label" $text] {
    lappend found $value
  }
  return $found
}

# Nominal FF arrival of the clock at a pin, the mean of its early and late arrivals, which leaves the
# derates out. A port's clock pin is the reference register of its port delays. report_arrival frees the
# path ends found before it, so it runs only after every path has been read.
proc nominal_arrival {pin} {
  set name [get_full_name $pin]
  if {![info exists ::nominal($name)]} {
    sta::with_output_to_variable text [list report_arrival -scene ff $pin]
    if {![regexp {\((?:clk|pclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      fail "no FF clock arrival at $name"
    }
    set ::nominal($name) [expr {($early + $late) / 2.0}]
  }
  return $::nominal($name)
}

proc clock_pin {pin clock} {
  if {$pin eq "NULL" || [$pin is_top_level_port]} {
    set keys [array names ::clock_arrival::chosen [get_name $clock],*]
    if {[llength $keys] != 1} {
      fail "no single reference register for [get_name $clock]"
    }
    return $::clock_arrival::chosen([lindex $keys 0])
  }
  return $pin
}

proc path_figures {path_end} {
  sta::with_output_to_variable text [list sta::report_path_ends [list $path_end]]
  set arrival [lindex [regexp -inline -line {^\s*(-?\d+\.\d+)\s+data arrival time} $text] 1]
  set required [lindex [regexp -inline -line {^\s*(-?\d+\.\d+)\s+data required time} $text] 1]
  set edges [report_value $text {clock \S+ \((?:rise|fall) edge\)}]
  set networks [report_value $text {clock network delay}]
  set external [tcl::mathop::+ 0.0 {*}[report_value $text {input external delay}]]
  set pessimism [tcl::mathop::+ 0.0 {*}[report_value $text {clock reconvergence pessimism}]]
  if {$arrival eq "" || $required eq "" || [llength $edges] != 2 || [llength $networks] != 2} {
    return {}
  }
  set launch_clock [expr {[lindex $edges 0] + [lindex $networks 0]}]
  set launch [expr {$launch_clock + $external}]
  set capture [expr {[lindex $edges 1] + [lindex $networks 1]}]
  set buffered 0.0
  set count 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [$point pin]
    set arrival_ps [expr {[$point arrival] * 1e12}]
    if {![$pin is_top_level_port] && [regexp {^hold[0-9]+$} [get_full_name [$pin instance]]] && [get_name [$pin port]] eq "Y"} {
      set buffered [expr {$buffered + $arrival_ps - $previous}]
      incr count
    }
    set previous $arrival_ps
  }
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    set launch_pin [clock_pin $start [get_property $path_end startpoint_clock]]
  } else {
    set launch_inst [sta::sta_to_db_inst [$start instance]]
    set launch_pin ""
    foreach clock_name {CLK rclk} {
      if {$launch_pin eq "" && [$launch_inst findITerm $clock_name] ne "NULL"} {
        set launch_pin [get_pins [$launch_inst getName]/$clock_name]
      }
    }
    if {$launch_pin eq ""} {
      fail "no clock pin on [$launch_inst getName]"
    }
  }
  set capture_pin [clock_pin [get_property $path_end endpoint_clock_pin] [get_property $path_end endpoint_clock]]
  set data [expr {$arrival - $launch}]
  return [dict create skew [expr {$capture + $pessimism - $launch_clock}] need [expr {$required - $launch}] \
    data $data bare [expr {$data - $buffered}] buffers $count \
    launch_pin $launch_pin capture_pin $capture_pin]
}

proc with_tree {figures} {
  set tree [expr {[nominal_arrival [dict get $figures capture_pin]] - [nominal_arrival [dict get $figures launch_pin]]}]
  return [dict merge $figures [dict create tree $tree]]
}

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  return [expr {[regexp {^(u_\w+)\.} $name -> unit] ? $unit : "top"}]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return ""
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# WORST HOLD PATH THROUGH EACH BUFFER
# A buffer is charged to the worst FF hold path through it. Buffers on the same launch and capture pins form
# one chain.
set chains [dict create]
foreach name $buffers {
  set path_ends [find_timing_paths -path_delay min -scenes ff -through [get_pins $name/Y] -group_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    fail "no FF hold path through $name"
  }
  set path_end [lindex $path_ends 0]
  set start [get_property $path_end startpoint]
  set end [$path_end pin]
  set key [list [get_full_name $start] [get_full_name $end]]
  if {![dict exists $chains $key]} {
    set figures [path_figures $path_end]
    if {![dict size $figures]} {
      fail "no clock or arrival figures in the path through $name"
    }
    set cells 0
    foreach point [get_property $path_end points] {
      set pin [$point pin]
      if {![$pin is_top_level_port] && [get_name [$pin port]] in {Y QN Q} && $pin ne $start \
          && ![regexp {^hold[0-9]+$} [get_full_name [$pin instance]]]} {
        incr cells
      }
    }
    set end_cell [expr {[$end is_top_level_port] ? "" : [[[$end instance] cell] name]}]
    if {[get_name [$end port]] eq "SI" && [string match SDFH* $end_cell]} {
      set class "scan shift link"
    } elseif {$end_cell eq "fakeregfile_128x64"} {
      set class "bank macro pin"
    } elseif {[$start is_top_level_port]} {
      set class "input port"
    } elseif {[$end is_top_level_port]} {
      set class "output port"
    } elseif {[unit_of $start] eq "u_correlator_bank" && [unit_of $end] eq "u_elastic_buffer" && $cells == 1} {
      set class "correlator to elastic buffer, one cell"
    } else {
      set class "other [unit_of $start] -> [unit_of $end]"
    }
    dict set chains $key [dict merge $figures [dict create class $class cells $cells members {}]]
  }
  set members [dict get $chains $key members]
  lappend members $name
  dict set chains $key members $members
}

# NOMINAL TREE SKEW
dict for {key chain} $chains {
  dict set chains $key [with_tree $chain]
}

# CLASS TABLE
set table [dict create]
dict for {key chain} $chains {
  set class [dict get $chain class]
  dict lappend table $class $key
  if {[string match "other *" $class]} {
    dict lappend table other $key
  }
}
set report [list "Generated by scripts/hold_buffer_paths.tcl from $stage" \
  "parasitics: [expr {$spef ne "" ? [file tail $spef] : "placement estimate"}], constraints: [file tail $::env(SDC_FILE)], paths: worst hold path at FF through each buffer" \
  "tree: capture less launch clock arrival, each the mean of its early and late arrival; a port launches at its reference register" \
  "skew: capture less launch clock arrival as the hold check takes them (capture late, launch early), after reconvergence pessimism is removed" \
  "need: data delay for zero hold slack (skew, hold time and uncertainty)" \
  "data: launch clock pin, or end of the input delay, to capture pin; bare: data less the hold buffers' own cell delays" \
  "" \
  [format "hold buffers %d, cell area %.2f um2, chains %d%s" [llength $buffers] $buffer_area [dict size $chains] \
    [expr {$logged ne "" ? ", stage log reports $logged inserted" : ""}]] \
  "" \
  [format "%-42s %7s %9s %7s %8s %8s %8s %8s %8s" class buffers "area um2" chains "tree ps" "skew ps" "need ps" "data ps" "bare ps"]]
proc class_line {label keys} {
  set count 0
  set cell_area 0.0
  set figures [dict create tree {} skew {} need {} data {} bare {}]
  foreach key $keys {
    set chain [dict get $::chains $key]
    foreach name [dict get $chain members] {
      incr count
      set cell_area [expr {$cell_area + $::area($name)}]
    }
    foreach figure {tree skew need data bare} {
      dict lappend figures $figure [dict get $chain $figure]
    }
  }
  return [format "%-42s %7d %9.2f %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $label $count $cell_area [llength $keys] \
    {*}[lmap figure {tree skew need data bare} {median [dict get $figures $figure]}]]
}
foreach label {"scan shift link" "correlator to elastic buffer, one cell" "input port" "output port" "bank macro pin" other} {
  if {[dict exists $table $label]} {
    lappend report [class_line $label [dict get $table $label]]
  }
}
lappend report "" "Other pairs by buffers, first five" ""
set ranked {}
dict for {label keys} $table {
  if {[string match "other *" $label]} {
    set count 0
    foreach key $keys {
      incr count [llength [dict get $chains $key members]]
    }
    lappend ranked [list $count $label]
  }
}
foreach item [lrange [lsort -integer -decreasing -index 0 $ranked] 0 4] {
  lappend report [class_line [string range [lindex $item 1] 6 end] [dict get $table [lindex $item 1]]]
}

# SCAN LINKS AND CLOCK LEAVES
# A flop's leaf is the cell that drives its clock net, and its branch is the clock gate above that leaf, or
# the free tree. Note that the shift constraints leave the gated flops without a rising clock edge (the ICG
# clock arc that test_mode enables is fall only), so only the functional mode times their SI pins.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc branch_of {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return free
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {![string match BUF* $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return free
    }
    set net [$input getNet]
  }
  fail "clock net [$net getName] has no root within 30 cells"
}

set si_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend si_pins [get_pins [$inst getName]/SI]
  }
}
set path_ends [find_timing_paths -path_delay min -scenes ff -to $si_pins -group_path_count [llength $si_pins] -endpoint_path_count 1]
set links [dict create]
set crossing [dict create]
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [$path_end pin]
  set capture [sta::sta_to_db_inst [$end instance]]
  if {[$start is_top_level_port]} {
    set kind "port to flop"
  } else {
    set launch_net [[[sta::sta_to_db_inst [$start instance]] findITerm CLK] getNet]
    set capture_net [[$capture findITerm CLK] getNet]
    if {[clock_driver $launch_net] eq "NULL" || [clock_driver $capture_net] eq "NULL"} {
      fail "no clock driver for the link into [get_full_name $end]"
    }
    set launch_branch [branch_of $launch_net]
    set capture_branch [branch_of $capture_net]
    if {$launch_net eq $capture_net} {
      set kind "same leaf"
    } elseif {$launch_branch eq $capture_branch} {
      set kind "other leaf, same branch"
    } elseif {$launch_branch eq "free"} {
      set kind "free to gated"
    } elseif {$capture_branch eq "free"} {
      set kind "gated to free"
    } else {
      set kind "gated to other gate"
    }
  }
  set figures [path_figures $path_end]
  if {![dict size $figures]} {
    fail "no clock or arrival figures in the scan link into [get_full_name $end]"
  }
  dict lappend links $kind $figures
  if {$kind ni {"same leaf" "other leaf, same branch" "port to flop"}} {
    dict lappend crossing $capture_branch,in $figures
    dict lappend crossing $launch_branch,out $figures
  }
}
set checked [llength $path_ends]
dict for {kind items} $links {
  dict set links $kind [lmap link $items {with_tree $link}]
}
dict for {side items} $crossing {
  dict set crossing $side [lmap link $items {with_tree $link}]
}
lappend report "" "Scan links at FF: $checked of [llength $si_pins] SI pins have a hold check" "" \
  [format "%-24s %7s %9s %9s %8s %8s %8s %8s" link links buffered buffers "tree ps" "skew ps" "data ps" "bare ps"]
foreach kind {"same leaf" "other leaf, same branch" "free to gated" "gated to free" "gated to other gate" "port to flop"} {
  if {![dict exists $links $kind]} {
    continue
  }
  set figures [dict create tree {} skew {} data {} bare {}]
  set buffered 0
  set count 0
  foreach link [dict get $links $kind] {
    if {[dict get $link buffers]} {
      incr buffered
      incr count [dict get $link buffers]
    }
    foreach figure {tree skew data bare} {
      dict lappend figures $figure [dict get $link $figure]
    }
  }
  lappend report [format "%-24s %7d %9d %9d %8.1f %8.1f %8.1f %8.1f" $kind [llength [dict get $links $kind]] $buffered $count \
    {*}[lmap figure {tree skew data bare} {median [dict get $figures $figure]}]]
}

lappend report "" "Scan links that change branch, by branch" "" \
  [format "%-52s %8s %8s %8s %9s %9s %9s" branch "in" "buf in" "skew in" "out" "buf out" "skew out"]
set branches [lsort -unique [lmap item [dict keys $crossing] {lindex [split $item ,] 0}]]
foreach branch $branches {
  set row [list [string map {\\ ""} $branch]]
  foreach side {in out} {
    set items [expr {[dict exists $crossing $branch,$side] ? [dict get $crossing $branch,$side] : {}}]
    set count 0
    foreach link $items {
      incr count [dict get $link buffers]
    }
    set skew [median [lmap link $items {dict get $link skew}]]
    if {$skew ne ""} {
      set skew [format %.1f $skew]
    }
    lappend row [llength $items] $count $skew
  }
  lappend report [format "%-52s %8d %8d %8s %9d %9d %9s" {*}$row]
}

# CHAINS
lappend report "" "Chains" "" [format "%-8s %7s %7s %7s %7s %7s %6s  %-26s %s -> %s" buffers tree skew need data bare cells class launch capture]
foreach key [lsort -index 1 [dict keys $chains]] {
  set chain [dict get $chains $key]
  lappend report [format "%-8d %7.1f %7.1f %7.1f %7.1f %7.1f %6d  %-26s %s -> %s" [llength [dict get $chain members]] \
    {*}[lmap figure {tree skew need data bare cells} {dict get $chain $figure}] [string range [dict get $chain class] 0 25] {*}$key]
}

set stream [open $::env(HOLD_PATHS_OUT) w]
puts $stream [join $report "\n"]
close $stream
puts [join [lrange $report 0 [expr {[lsearch -exact $report Chains] - 1}]] "\n"]
puts "HOLD PATHS [llength $buffers] buffers on [dict size $chains] chains written to $::env(HOLD_PATHS_OUT)"
