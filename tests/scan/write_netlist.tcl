read_db $::env(STAGE_IN)

# Taps and fillers have no logic model.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT)
