set platform $::env(FLOW_HOME)/platforms/asap7
set corner [string toupper $::env(VIEWS_CORNER)]
set scene [string tolower $corner]

# LIBRARIES
# Only this corner is loaded. With several corners loaded, write_timing_model takes the slowest
# clock-to-output into every view, which would make the fast view optimistic for hold at the top.
suppress_message STA 1212
define_corners $scene
foreach vt $::env(ASAP7_USE_VT) {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The bank macro has a single Liberty file, used at every corner.
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN AND CONSTRAINTS
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# write_timing_model sets the port loads aside, but OpenSTA keeps the parasitics it has already reduced
# with them, so the tables would count the SDC load twice. The outputs are unloaded before the SPEF is
# read, and the tables add the load at the top.
set_load 0 [all_outputs]

# PARASITICS
read_spef $::env(VIEWS_SPEF)

# Drivers without a load, such as the dummy loads of the clock tree and unused inputs, have no parasitics.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    set term [expr {[string first / $driver] < 0 ? [$block findBTerm $driver] : [$block findITerm $driver]}]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    if {$term eq "NULL" || ($net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1)} {
      lappend loaded $driver
    }
  }
}
if {![regexp {Found \d+ unannotated drivers.*Found 0 partially unannotated drivers} $annotation] || [llength $loaded]} {
  error "the SPEF misses [llength $loaded] loaded drivers, such as [lrange $loaded 0 4]"
}

# LATE VIEW
set late $::env(VIEWS_LATE)
set early $::env(VIEWS_EARLY)
write_timing_model -scene $scene -library_name tadley_pfs_${scene}_late -cell_name tadley_pfs $late.model
set handle [open $late.model]
set model [read $handle]
close $handle
file delete $late.model
set source "from [file tail $::env(VIEWS_DB)] with the parasitics of [file tail $::env(VIEWS_SPEF)]"

# EARLY AND LATE CLOCK-TO-OUTPUT
# write_timing_model writes the late clock-to-output only and has no option for the early one. The early
# view is the late view with each clock-to-output table moved by the early minus the late arrival at its
# port, measured here with no derates and no output load, as in the model. The move is exact at the load
# of the model and close elsewhere, since both arrivals leave through the same driver arc, which is checked.
# The output transition tables move by the early minus the late slew of that driver.
unset_timing_derate
sta::worst_slack -max
set shifts [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach rf {rise fall} {
    set arrivals [dict create]
    set through {}
    foreach side {max min} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
          error "unparsed path tag at $name: [$path tag]"
        }
        set edge [dict get {^ rise v fall} $mark]
        set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        set key [list $clock $edge $side]
        lappend through [lrange [$path pins] 1 2]
        if {![dict exists $arrivals $key]
            || ($side eq "max" && $delay > [dict get $arrivals $key])
            || ($side eq "min" && $delay < [dict get $arrivals $key])} {
          dict set arrivals $key $delay
        }
      }
      $paths finish
    }

    if {![dict size $arrivals]} {
      continue
    }
    set through [lsort -unique $through]
    if {[llength $through] > 1} {
      error "paths to $name $rf leave through [llength $through] driver inputs"
    }
    set driver [lindex $through 0 0]
    set slew [expr {[get_property $driver slew_min_$rf] - [get_property $driver slew_max_$rf]}]

    dict for {key late_delay} $arrivals {
      lassign $key clock edge side
      if {$side eq "min"} {
        continue
      }
      if {![dict exists $arrivals [list $clock $edge min]]} {
        error "$name $rf has a late arrival from $clock $edge and no early one"
      }
      set delay [expr {[dict get $arrivals [list $clock $edge min]] - $late_delay}]
      dict set shifts [list $name $clock $edge $rf] [list $delay $slew]
    }
  }
}

# EARLY VIEW
# Only the clock-to-output tables differ. A setup figure already pairs late data with the early clock and a
# hold figure early data with the late clock, so both views carry the same checks.
set early_model {}
set pin ""
set related ""
set type ""
set table ""
set moved [dict create]
set worst 0.0
set worst_key {}
foreach line [split $model \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$type in {rising_edge falling_edge} && $table ne ""
            && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
    set key [list $pin $related [expr {$type eq "rising_edge" ? "rise" : "fall"}] \
      [expr {$table in {cell_rise rise_transition} ? "rise" : "fall"}]]
    if {![dict exists $shifts $key]} {
      error "no early arrival for the $table table of $pin against $related"
    }
    lassign [dict get $shifts $key] delay slew
    set shift [expr {[string match cell_* $table] ? $delay : $slew}]
    set shifted {}
    foreach value [split $values ,] {
      set value [expr {[string trim $value] + $shift}]
      if {$value <= 0} {
        error "the early $table table of $pin against $related falls to $value"
      }
      lappend shifted [format %.5f $value]
    }
    set line "$head[join $shifted ,]$tail"
    dict incr moved $key
    if {[string match cell_* $table] && $delay < $worst} {
      set worst $delay
      set worst_key $key
    }
    set table ""
  }
  lappend early_model $line
}
set early_model [join $early_model \n]
if {[regsub "library \\(tadley_pfs_${scene}_late\\)" $early_model "library (tadley_pfs_${scene}_early)" early_model] != 1} {
  error "no library name in the late view"
}
dict for {key count} $moved {
  if {$count != 2} {
    error "[lindex $key 0] against [lindex $key 1] has $count early tables"
  }
}
set unused [lmap key [dict keys $shifts] {expr {[dict exists $moved $key] ? [continue] : $key}}]
if {[llength $unused]} {
  error "the late view has no clock-to-output table for [llength $unused] early arrivals, such as [lindex $unused 0]"
}

# FILES
set handle [open $late.tmp w]
puts $handle "/* Generated by scripts/write_liberty.tcl with OpenROAD write_timing_model, corner $corner, late (max)"
puts $handle "   view, $source. */"
puts -nonewline $handle $model
close $handle
set handle [open $early.tmp w]
puts $handle "/* Generated by scripts/write_liberty.tcl, corner $corner, early (min) view, $source."
puts $handle "   The late view with each clock-to-output and output transition table moved by the early minus the"
puts $handle "   late figure of its port. */"
puts -nonewline $handle $early_model
close $handle
file rename -force $late.tmp $late
file rename -force $early.tmp $early

set arcs [regexp -all -line {^\s*timing_type\s*:} $model]
puts "VIEW $corner [file tail $late] and [file tail $early]: $arcs timing groups each, [dict size $moved]\
  clock-to-output arcs moved, largest move [format %.2f $worst] ps ([lindex $worst_key 0] [lindex $worst_key 3])"
