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
# The die is exactly twice as tall as it is wide and lies on the site and row grid, which puts its width
# on a 0.27 um step. The north and south margins are fixed, and the east and west margins take what the
# grid leaves. The smallest die whose core holds the cells at the starting utilization is taken.
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $::env(START_UTILIZATION)}]
set margin_y $::env(CORE_MARGIN_Y)
set step [expr {2 * $row_height}]
set steps [expr {int(ceil(sqrt($core_area / $::env(DIE_ASPECT)) / $row_height))}]
while 1 {
  set die_width [expr {$steps * $row_height}]
  set die_height [expr {$die_width * $::env(DIE_ASPECT)}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  # Equal east and west margins need an even count of spare sites.
  if {round(($die_width - $core_width) / $site_width) % 2} {
    set core_width [expr {$core_width + $site_width}]
  }
  set margin_x [expr {($die_width - $core_width) / 2}]
  if {$margin_x >= $::env(CORE_MARGIN_X_MIN) - 1e-6} {
    break
  }
  incr steps
}
# FROZEN OUTLINE
# A later netlist keeps the frozen die and core where its cells fit them, since a smaller netlist would
# otherwise shrink the outline that the chip abuts (the bank clock gates took it to 100.71 um).
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  if {$die_width > $::env(DIE_WIDTH) + 1e-6} {
    error "the cells need a die $die_width um wide, over the frozen $::env(DIE_WIDTH) um"
  }
  set die_width $::env(DIE_WIDTH)
  set die_height [expr {$die_width * $::env(DIE_ASPECT)}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  set core_width $::env(CORE_WIDTH)
  set margin_x [expr {($die_width - $core_width) / 2}]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, margins %.3f and %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $margin_x $margin_y]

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
set block_x [expr {$margin_x + $::env(MACRO_BLOCK_X) * $core_width - $block_width / 2}]
set block_x [expr {round($block_x / $site_width) * $site_width}]
set block_y [expr {$margin_y + ($core_height - $block_height) / 2}]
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

# STAGE FINGERPRINT (flow/fingerprint.tcl)
fingerprint floorplan
