read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# One cell loses its supply pins, which check_placed.tcl must report.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        $iterm disconnect
      }
    }
    puts "disconnected the supply pins of [$inst getName]"
    break
  }
}
write_db $::env(STAGE_OUT)
