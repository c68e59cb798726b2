source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set reports $::env(BUILD_DIR)/reports
source $::env(FLOW_DIR)/eco_route.tcl

# REVISION 2 AS A FUNCTIONAL ECO
# The patch is the RTL change of eco/rev2/rtl.patch in cells, on release 1.1's final database. Every cell and net
# is found by query from register and port names, which synthesis and the flow keep. Every register is a scan
# flip-flop with QN alone, so each register's QN net carries its value inverted. LOCK_LOST and the ID are:
#   lock_lost       <= !rst & (locked & apply_start | lock_lost & !clear)
#   status_held[10] <= !rst & (status captured ? lock_lost : status_held[10])
#   snapshot[10]    <= !prst & (snapshot taken ? status_held[10] : snapshot[10])
#   apb_prdata      bit 0 low and bit 1 high on an ID read, bit 10 from snapshot[10] on a STATUS read
# apply_start is a mux of the cascade's decision slots, so it is not taken from there. In the locked state
# apply_start is exactly the case in which the next state of the locked register is low (apply_lock and
# apply_start never meet), so locked & apply_start is locked & !D(locked), and reset clears lock_lost anyway.

proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "REV2 ECO FAIL no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "REV2 ECO FAIL [$inst getName]/$pin has no net"
  }
  return $net
}

# An input port's net feeds one port buffer, and the logic hangs on the buffer's output.
proc port_net {port} {
  set block [ord::get_db_block]
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "REV2 ECO FAIL port $port does not feed exactly one buffer"
  }
  return [pin_net [[lindex $loads 0] getInst] Y]
}

# New cells are placed on the register that they serve and legalised later. Output nets are created with them.
proc add_cell {master name near connections} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "REV2 ECO FAIL cannot create $name ($master)"
  }
  $cell setLocation {*}[$near getLocation]
  $cell setPlacementStatus PLACED
  foreach {pin net} $connections {
    if {$net eq "new"} {
      set net [odb::dbNet_create $block "${name}_[string tolower $pin]"]
    }
    [$cell findITerm $pin] connect $net
  }
  return $cell
}

proc output_net {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Moves a register's D pin to a new net and returns the net that the pin had.
proc take_d {inst} {
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  return $old
}

# A new flip-flop hangs on its sibling's clock leaf and scan enable, and goes into the chain just ahead of it.
proc add_flop {name sibling d} {
  set flop [add_cell [[$sibling getMaster] getName] $name $sibling [list \
    CLK [pin_net $sibling CLK] SE [pin_net $sibling SE] SI [pin_net $sibling SI] D $d QN new]]
  set scan_in [$sibling findITerm SI]
  $scan_in disconnect
  $scan_in connect [pin_net $flop QN]
  puts "REV2 ECO $name on clock net [[pin_net $flop CLK] getName], scan chain [[pin_net $flop SI] getName] -> $name -> [$sibling getName]"
  return $flop
}

# SNAPSHOT OF THE START
# The fill goes, and comes back in the fill stage. Every start cell stays where it is.
remove_fillers
set snapshot [eco_snapshot]
set pin_counts [eco_pin_counts]
global_route -start_incremental

# REGISTERS AND PORTS
set core_reset [register {rst$_DFF_P_}]
set apb_reset [register {prst$_DFF_P_}]
set locked [register {smp_out_locked$_SDFFE_PP0P_}]
set clear [register {clear$_SDFF_PP0_}]
set tag_sticky [register {u_core_control.tag_sticky$_SDFF_PP0_}]
set status_toggle [register {status_toggle$_SDFFE_PP0P_}]
set ack_sync [register {u_config_sync.ack_sync$_DFF_P_}]
set held_9 [register {status_held\[9\]$_SDFFE_PP0P_}]
set status_sync [register {u_apb_registers.status_sync$_DFF_P_}]
set status_ack [register {status_ack$_SDFFE_PP0P_}]
set snapshot_9 [register {u_apb_registers.snapshot\[9\]$_SDFFE_PP0P_}]
foreach bit {0 1 10} {
  set read_data($bit) [register "apb_prdata\\\[$bit\\\]\$_SDFF_PP0_"]
}
set address_bits {}
foreach bit {11 10 9 8 7 6 4 3 2} {
  lappend address_bits [port_net "apb_paddr\[$bit\]"]
}
set address_5 [port_net {apb_paddr[5]}]
set select [port_net apb_psel]
set write [port_net apb_pwrite]

set core_vt L
set apb_vt R

# LOCK_LOST
set lost_name [string map {tag_sticky lock_lost} [$tag_sticky getName]]
set lock_fall [add_cell NOR2x1_ASAP7_75t_$core_vt eco_lock_fall $locked [list \
  A [pin_net $locked QN] B [pin_net $locked D] Y new]]
set lost_next [add_cell AO21x1_ASAP7_75t_$core_vt eco_lost_next $tag_sticky [list \
  A2 [pin_net $clear QN] B [output_net $lock_fall] Y new]]
set lost_d [add_cell AND2x2_ASAP7_75t_$core_vt eco_lost_d $tag_sticky [list \
  A [pin_net $core_reset QN] B [output_net $lost_next] Y new]]
set lock_lost [add_flop $lost_name $tag_sticky [output_net $lost_d]]
set lost_value [add_cell INVx1_ASAP7_75t_$core_vt eco_lost_value $tag_sticky [list \
  A [pin_net $lock_lost QN] Y new]]
[$lost_next findITerm A1] connect [output_net $lost_value]

# STATUS_HELD BIT 10
set held_name [string map {\\[9\\] \\[10\\]} [$held_9 getName]]
set held_hold [add_cell XOR2x1_ASAP7_75t_$core_vt eco_held_hold $held_9 [list \
  A [pin_net $status_toggle QN] B [pin_net $ack_sync QN] Y new]]
set held_keep [add_cell NAND2x1_ASAP7_75t_$core_vt eco_held_keep $held_9 [list \
  B [output_net $held_hold] Y new]]
set held_d [add_cell OA211x2_ASAP7_75t_$core_vt eco_held_d $held_9 [list \
  A1 [output_net $lost_value] A2 [output_net $held_hold] B [output_net $held_keep] C [pin_net $core_reset QN] Y new]]
set held_10 [add_flop $held_name $held_9 [output_net $held_d]]
[$held_keep findITerm A] connect [pin_net $held_10 QN]

# SNAPSHOT BIT 10
set snapshot_name [string map {\\[9\\] \\[10\\]} [$snapshot_9 getName]]
set snapshot_hold [add_cell XNOR2x1_ASAP7_75t_$apb_vt eco_snapshot_hold $snapshot_9 [list \
  A [pin_net $status_sync QN] B [pin_net $status_ack QN] Y new]]
set held_value [add_cell INVx1_ASAP7_75t_$apb_vt eco_held_value $snapshot_9 [list \
  A [pin_net $held_10 QN] Y new]]
set snapshot_keep [add_cell NAND2x1_ASAP7_75t_$apb_vt eco_snapshot_keep $snapshot_9 [list \
  B [output_net $snapshot_hold] Y new]]
set snapshot_d [add_cell OA211x2_ASAP7_75t_$apb_vt eco_snapshot_d $snapshot_9 [list \
  A1 [output_net $held_value] A2 [output_net $snapshot_hold] B [output_net $snapshot_keep] \
  C [pin_net $apb_reset QN] Y new]]
set snapshot_10 [add_flop $snapshot_name $snapshot_9 [output_net $snapshot_d]]
[$snapshot_keep findITerm A] connect [pin_net $snapshot_10 QN]
set snapshot_value [add_cell INVx1_ASAP7_75t_$apb_vt eco_snapshot_value $snapshot_9 [list \
  A [pin_net $snapshot_10 QN] Y new]]

# READ DATA
# A read in the access phase, with apb_paddr[11:2] at 0 (ID) or 8 (STATUS): the other address bits and
# apb_pwrite low, apb_psel high, and the APB side out of reset.
set address_high [add_cell OR5x1_ASAP7_75t_$apb_vt eco_address_high $read_data(10) [list \
  A [lindex $address_bits 0] B [lindex $address_bits 1] C [lindex $address_bits 2] \
  D [lindex $address_bits 3] E [lindex $address_bits 4] Y new]]
set address_low [add_cell OR5x1_ASAP7_75t_$apb_vt eco_address_low $read_data(10) [list \
  A [lindex $address_bits 5] B [lindex $address_bits 6] C [lindex $address_bits 7] \
  D [lindex $address_bits 8] E $write Y new]]
set address_zero [add_cell NOR2x1_ASAP7_75t_$apb_vt eco_address_zero $read_data(10) [list \
  A [output_net $address_high] B [output_net $address_low] Y new]]
set read_miss [add_cell NAND3x1_ASAP7_75t_$apb_vt eco_read_miss $read_data(10) [list \
  A [output_net $address_zero] B $select C [pin_net $apb_reset QN] Y new]]
set read_hit [add_cell INVx1_ASAP7_75t_$apb_vt eco_read_hit $read_data(10) [list \
  A [output_net $read_miss] Y new]]

# Bit 0 falls and bit 1 rises on an ID read, and bit 10 takes snapshot[10] on a STATUS read.
set id_hit [add_cell NOR2x1_ASAP7_75t_$apb_vt eco_id_hit $read_data(1) [list \
  A [output_net $read_miss] B $address_5 Y new]]
set read_0 [add_cell OA21x2_ASAP7_75t_$apb_vt eco_read_data_0 $read_data(0) [list \
  A1 [output_net $read_miss] A2 $address_5 B [take_d $read_data(0)] Y new]]
set read_1 [add_cell OR2x2_ASAP7_75t_$apb_vt eco_read_data_1 $read_data(1) [list \
  A [take_d $read_data(1)] B [output_net $id_hit] Y new]]
set read_10 [add_cell AO31x2_ASAP7_75t_$apb_vt eco_read_data_10 $read_data(10) [list \
  A1 [output_net $read_hit] A2 $address_5 A3 [output_net $snapshot_value] B [take_d $read_data(10)] Y new]]
foreach bit {0 1 10} {
  [$read_data($bit) findITerm D] connect [output_net [set read_$bit]]
}

# HEAD TAKES IN AN ISSUE CYCLE
# A decision counts as outstanding only from the cycle after its issue, so the loop and sweep takes are also
# blocked while one is issued. issue is result_valid, or a resync start: head, casc_sum_out_resync and a window of 0.
# loop_valid[4] and sweep_delay[1] feed the takes alone, so their outputs are gated on the way to every load but
# the scan chain.
# Buffers and inverters on such a net serve either the scan link alone (hold buffers) or the logic alone.
proc load_kinds {net} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend kinds scan
    } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
      lappend kinds {*}[load_kinds [output_net $inst]]
    } else {
      lappend kinds logic
    }
  }
  return [lsort -unique $kinds]
}

proc move_loads {from to skip} {
  foreach iterm [$from getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $skip || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
      set kinds [load_kinds [output_net $inst]]
      if {$kinds eq "scan"} {
        continue
      }
      if {$kinds ne "logic"} {
        error "REV2 ECO FAIL [$from getName] feeds [$inst getName], which serves both the scan link and logic"
      }
    }
    $iterm disconnect
    $iterm connect $to
  }
}

set result_valid [register {u_peak_timing.result_valid$_SDFF_PP0_}]
set head_register [register {head$_SDFFE_PP1P_}]
set sum_resync [register {casc_sum_out_resync$_SDFF_PP0_}]
foreach bit {0 1 2 3 4 5} {
  set window($bit) [register "u_peak_timing.window\\\[$bit\\\]\$_SDFFE_PP0P_"]
}
set window_low [add_cell NAND3x1_ASAP7_75t_$core_vt eco_window_low $window(0) [list \
  A [pin_net $window(0) QN] B [pin_net $window(1) QN] C [pin_net $window(2) QN] Y new]]
set window_high [add_cell NAND3x1_ASAP7_75t_$core_vt eco_window_high $window(3) [list \
  A [pin_net $window(3) QN] B [pin_net $window(4) QN] C [pin_net $window(5) QN] Y new]]
set no_resync [add_cell OR4x1_ASAP7_75t_$core_vt eco_no_resync $result_valid [list \
  A [output_net $window_low] B [output_net $window_high] C [pin_net $head_register QN] \
  D [pin_net $sum_resync QN] Y new]]
set issue [add_cell NAND2x1_ASAP7_75t_$core_vt eco_issue $result_valid [list \
  A [output_net $no_resync] B [pin_net $result_valid QN] Y new]]
foreach {label name} {loop {u_peak_timing.loop_valid\[4\]$_SDFF_PP0_} sweep {u_peak_timing.sweep_delay\[1\]$_SDFF_PP0_}} {
  set source [register $name]
  set ready [pin_net $source QN]
  set gate [add_cell OR2x2_ASAP7_75t_$core_vt eco_${label}_take $source [list \
    A $ready B [output_net $issue] Y new]]
  move_loads $ready [output_net $gate] $gate
}

# TOGGLES ON AN APB RESET
# The toggles keep their values on the first prst edge, on which apb_alive falls, and clear on the next, so that
# the core sees the APB side down a pclk cycle before any toggle changes. apb_alive is the apb_pready register.
#   toggle <= D | prst & apb_alive & toggle
set alive [register {apb_pready$_DFF_P_}]
foreach toggle {config_toggle restart_toggle clear_toggle} {
  set source [register "$toggle\$_SDFFE_PP0P_"]
  set hold [add_cell NOR3x1_ASAP7_75t_$apb_vt eco_${toggle}_hold $source [list \
    A [pin_net $apb_reset QN] B [pin_net $alive QN] C [pin_net $source QN] Y new]]
  set next [add_cell OR2x2_ASAP7_75t_$apb_vt eco_${toggle}_next $source [list \
    A [take_d $source] B [output_net $hold] Y new]]
  [$source findITerm D] connect [output_net $next]
}

# NO LOCK, UPDATE OR SLIP BEFORE THE FIRST START
# started is active_depth != 0. Every register that a lock, phase update or slip changes takes D & started:
# smp_out_locked, the resampler outputs, the pair and slip count of the status image, and the input stage's
# lock_armed and slip_armed. rsm_phase_valid takes D & (started | apply_start), with apply_start as D ^ Q of
# sweep_count[0] (status_live[144]), which toggles on it. Each group of registers has its own driver of started.
foreach bit {0 1 2 3 4 5 6} {
  set depth($bit) [register "active_depth\\\[$bit\\\]\$_SDFFE_PP0P_"]
}
set depth_low [add_cell NAND3x1_ASAP7_75t_$core_vt eco_depth_low $depth(0) [list \
  A [pin_net $depth(0) QN] B [pin_net $depth(1) QN] C [pin_net $depth(2) QN] Y new]]
set depth_middle [add_cell NAND2x1_ASAP7_75t_$core_vt eco_depth_middle $depth(3) [list \
  A [pin_net $depth(3) QN] B [pin_net $depth(4) QN] Y new]]
set depth_high [add_cell NAND2x1_ASAP7_75t_$core_vt eco_depth_high $depth(5) [list \
  A [pin_net $depth(5) QN] B [pin_net $depth(6) QN] Y new]]

set groups [dict create]
dict set groups resampler [list $locked [register {rsm_slip_req$_SDFF_PP0_}] [register {rsm_slip_dir$_SDFF_PP0_}]]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  dict lappend groups resampler [register "rsm_phase\\\[$bit\\\]\$_SDFFE_PP0P_"]
}
foreach bit {32 33 34 35 36 40 41 42 43 44 45} {
  dict lappend groups pair [register "status_live\\\[$bit\\\]\$_SDFFE_PP0P_"]
}
foreach bit {128 129 130 131 132 133 134 135 136 137 138 139 140 141 142 143} {
  dict lappend groups slips [register "status_live\\\[$bit\\\]\$_SDFFE_PP0P_"]
}
dict set groups input [list [register {u_input_stage.lock_armed$_SDFF_PP0_}] \
  [register {u_input_stage.slip_armed$_SDFF_PP0_}]]

# The driver of a group sits at the middle of its registers.
dict for {group registers} $groups {
  set driver [add_cell OR3x2_ASAP7_75t_$core_vt eco_started_$group [lindex $registers 0] [list \
    A [output_net $depth_low] B [output_net $depth_middle] C [output_net $depth_high] Y new]]
  set x 0
  set y 0
  foreach inst $registers {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $driver setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  set started($group) [output_net $driver]
  foreach inst $registers {
    set gate [add_cell AND2x2_ASAP7_75t_$core_vt "eco_started_d_[string map {\\ {} [ _ ] {} . _ $ _} [$inst getName]]" \
      $inst [list A [take_d $inst] B $started($group) Y new]]
    [$inst findITerm D] connect [output_net $gate]
  }
}

set sweep_count_0 [register {status_live\[144\]$_SDFFE_PP0P_}]
set apply_start [add_cell XNOR2x1_ASAP7_75t_$core_vt eco_apply_start $sweep_count_0 [list \
  A [pin_net $sweep_count_0 D] B [pin_net $sweep_count_0 QN] Y new]]
set phase_valid [register {rsm_phase_valid$_SDFF_PP0_}]
set phase_valid_next [add_cell OA21x2_ASAP7_75t_$core_vt eco_phase_valid_next $phase_valid [list \
  A1 $started(resampler) A2 [output_net $apply_start] B [take_d $phase_valid] Y new]]
[$phase_valid findITerm D] connect [output_net $phase_valid_next]

# CHECK OF THE PATCH
# Every pin of every new cell is connected, and every new output net has a load.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $snapshot [$inst getName]]} {
    lappend added $inst
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "REV2 ECO FAIL [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
      error "REV2 ECO FAIL [$inst getName] drives nothing"
    }
  }
}
puts "REV2 ECO added [llength $added] cells: [lsort [lmap inst $added {$inst getName}]]"

# LEGALISATION OF THE NEW CELLS ALONE (flow/eco_route.tcl)
global_connect
set movable [eco_legalize $snapshot $::eco_padding]
puts "REV2 ECO legalised [llength $movable] new cells with $::eco_padding site of padding, every start cell locked"
check_placement -verbose
set_thread_count $::env(NUM_CORES)
eco_check_pin_access "REV2 ECO" $snapshot

# ROUTE
# The router keeps old wires on every net whose pins moved, so those wires are removed first.
set touched [eco_touched_nets $snapshot $pin_counts]
eco_destroy_wires $touched
puts "REV2 ECO nets rerouted [llength $touched]: [lsort [lmap net $touched {$net getName}]]"

# HELD WIRING
# global_route -end_incremental deletes the wiring of every net, so the detailed router then routed the whole
# block again from its guides, and 25,735 nets came out changed for 55 touched (r32). Every other signal net is
# therefore held through the incremental route and the detailed route: its wiring is copied as special wiring,
# which both routers take as fixed, and the net is marked special, which they leave alone. The copies go after the
# route, and every held net must still have its own wiring.
proc hold_wiring {touched} {
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact $touched $net] >= 0} {
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          odb::dbSBox_create $copy $via [expr {[$box xMin] - [$via_box xMin]}] \
            [expr {[$box yMin] - [$via_box yMin]}] NONE
        } else {
          odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    $net setSpecial
    lappend held $net
  }
  return $held
}

proc release_wiring {held} {
  foreach net $held {
    foreach copy [$net getSWires] {
      odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    if {[$net getWire] eq "NULL"} {
      error "REV2 ECO FAIL held net [$net getName] lost its wiring"
    }
  }
}

set held [hold_wiring $touched]
puts "REV2 ECO held the wiring of [llength $held] nets for the route"
global_route -end_incremental


eco_route "REV2 ECO" $reports/r2_1_patch_drc.rpt
release_wiring $held

report_design_area
write_db $::env(STAGE_OUT)

# STAGE FINGERPRINT (flow/fingerprint.tcl)
fingerprint rev2_patch -drc $reports/r2_1_patch_drc.rpt
