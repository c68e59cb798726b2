read_db $::env(STAGE_IN)

# Scan flop fed by a net, through the port buffer if there is one
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  # A link may also feed logic, so every buffer on the net is followed until one leads to a scan input.
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} $master]} {
      set found [next_flop [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc flop_at {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index <= $position} {incr index} {
    set inst [next_flop $net]
    set net [[$inst findITerm QN] getNet]
  }
  return $inst
}

# The 100th flop of chain 5 takes its SI from the net that feeds the 100th flop of chain 6.
set victim [flop_at 5 99]
set source [[[flop_at 6 99] findITerm SI] getNet]
set si [$victim findITerm SI]
$si disconnect
$si connect $source
puts "moved SI of [$victim getName] to net [$source getName]"

write_db $::env(STAGE_OUT)
