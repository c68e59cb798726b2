source $::env(FLOW_DIR)/load.tcl

# NET NAMES
# The tree stage named some nets after the buffers that drive them, and a Verilog netlist cannot hold a wire
# and an instance of one name. Those nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "NAMES nets renamed $renamed"

# SCAN INPUT BUFFERS
# Each scan input buffer drives the first flip-flop of its chain, and the shortest of these paths missed hold
# at FF by 3 ps in sign-off, against a capture clock 40 ps after the mean. The buffers take the RVT flavour
# of the same footprint, which needs no new wires.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match scan_in_buffer_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regsub {_L$} $master _R slower] && [$db findMaster $slower] ne "NULL"} {
    $inst swapMaster [$db findMaster $slower]
    incr swapped
  }
}
puts "NAMES scan input buffers swapped to RVT $swapped"

write_db $::env(STAGE_OUT)
