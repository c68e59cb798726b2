source $::env(FLOW_DIR)/load.tcl
set failures 0

# MACROS
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  puts "FAIL macros: [llength $macros] bank macros placed, expected 8"
  incr failures
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "FAIL macro $name is not placed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro $name lies outside the die"
    incr failures
  }
  foreach {x y} [$inst getLocation] {}
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$other getName] $name] > 0} {
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        puts "FAIL macros $name and [$other getName] overlap"
        incr failures
      }
    }
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  incr failures
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "FAIL $unconnected supply pins are on no net"
  incr failures
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    puts "FAIL supply net $net is missing"
    incr failures
  } elseif {[catch {check_power_grid -net $net} message]} {
    puts "FAIL check_power_grid -net $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "CHECK PLACED FAIL $failures"
  exit 1
}
puts "CHECK PLACED PASS"
