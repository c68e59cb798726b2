source $::env(FLOW_DIR)/load.tcl

# CELL AREA WITH SCAN TWINS
# Flops are counted at the size of their scan twin, because the swap happens before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# OUTLINE
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $::env(START_UTILIZATION)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
# An even row count keeps the M1 and M2 rails on the 0.54 um supply pitch at both edges.
set core_height [expr {ceil($core_width * $::env(CORE_ASPECT) / (2 * $row_height)) * 2 * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# BANK BLOCK
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected 8 fakeregfile_128x64 banks, found [llength $banks]"
}
set bank_master [$db findMaster fakeregfile_128x64]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set block_width [expr {2 * $bank_width}]
set block_height [expr {4 * $bank_height}]
set block_x [expr {$margin + $::env(MACRO_BLOCK_X) * $core_width - $block_width / 2}]
set block_x [expr {round($block_x / $site_width) * $site_width}]
set block_y [expr {$margin + ($core_height - $block_height) / 2}]
set block_y [expr {round($block_y / $row_height) * $row_height}]

# West column pins face the write rotator, east column pins face the read rotator.
# A halo is held in master coordinates and its box is normalized, so a one-sided halo on the pin edge
# cannot be stored. Each bank gets the pin-side halo on both sides, and the back sides face each other.
set halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set back [expr {round($::env(MACRO_BACK_HALO) * $dbu)}]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 4}]
  set y [expr {$block_y + ($index % 4) * $bank_height}]
  if {$column == 0} {
    place_macro -macro_name $name -location [list $block_x $y] -orientation $::env(MACRO_WEST_ORIENT)
  } else {
    place_macro -macro_name $name -location [list [expr {$block_x + $bank_width}] $y] \
      -orientation $::env(MACRO_EAST_ORIENT)
  }
  set inst [$block findInst $name]
  odb::dbBox_create $inst $halo $back $halo $back
  $inst setPlacementStatus FIRM
}

# ROWS AROUND THE BANKS
cut_rows -halo_width_x $::env(MACRO_PIN_HALO) -halo_width_y $::env(MACRO_BACK_HALO) -row_min_width 14

write_db $::env(STAGE_OUT)
