set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(HANDOFF_MODE)
set corners {ss tt ff}
set failures 0

proc fail {message} {
  puts "HANDOFF $::mode FAIL: $message"
  incr ::failures
}

proc verdict {} {
  if {$::failures} {
    puts "HANDOFF CHECK FAIL: $::mode, $::failures failed"
    exit 1
  }
}

# STANDALONE
# Plain sta lacks the procs of /opt/signoff/sdc.tcl, so a call to one would also stop the read below.
set handle [open $::env(HANDOFF_SDC)]
regsub -all -line {^\s*#.*$} [read $handle] {} commands
close $handle
foreach word {source ::env clock_tree_built at_mean_arrival mean_clock_arrival /opt/ FLOW_HOME} {
  if {[string first $word $commands] >= 0} {
    fail "[file tail $::env(HANDOFF_SDC)] is not standalone, it holds '$word'"
  }
}
verdict

# LIBRARIES
suppress_msg 1212 198
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt $::env(ASAP7_USE_VT) {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${version}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# NETLIST
read_verilog $::env(HANDOFF_NETLIST)
link_design tadley_pfs

# Fill and tap cells have no Liberty. Any other cell without one would drop its paths from the timing.
set boxes {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq "NULL"} {
    dict incr boxes [get_property $inst ref_name]
  }
}
dict for {cell count} $boxes {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    fail "$count instances of $cell have no Liberty"
  }
}
puts "HANDOFF $mode physical-only instances without Liberty: [tcl::mathop::+ 0 {*}[dict values $boxes]]"

# PARASITICS FIRST
# The SPEF is read before the SDC, as on every routed database (F11, doc/design_review.rst); the hand-off SDC names
# its reference registers, so the order changes nothing here.
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# CONSTRAINTS
# The SDC must read on the netlist alone and come out exactly as the project SDC does on the final database.
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  fail "[file tail $::env(HANDOFF_SDC)] does not read: $message"
  verdict
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_CANONICAL)
set lines {}
foreach file [list $::env(HANDOFF_CANONICAL) $::env(HANDOFF_REFERENCE)] {
  set handle [open $file]
  lappend lines [split [read $handle] \n]
  close $handle
}
lassign $lines written expected
set differ 0
foreach line $written reference $expected {
  if {$line ne $reference} {
    if {$differ < 5} {
      puts "  hand-off: $line\n  project:  $reference"
    }
    incr differ
  }
}
if {$differ} {
  fail "$differ constraint lines differ from the project SDC as read on the final database"
}
verdict

# TIMING
sta::with_output_to_variable annotation {report_parasitic_annotation}
set measured {}
foreach corner $corners {
  set setup [format %.3f [sta::worst_slack -max -scene $corner]]
  set hold [format %.3f [sta::worst_slack -min -scene $corner]]
  lappend measured "$corner setup $setup hold $hold"
  puts "HANDOFF $mode [string toupper $corner] setup $setup ps, hold $hold ps"
}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ .*drivers\.?$} $line]} {
    lappend measured "annotation $line"
  }
}
set handle [open $::env(HANDOFF_FIGURES)]
set expected [split [string trim [read $handle]] \n]
close $handle
foreach line $measured reference $expected {
  if {$line ne $reference} {
    fail "the netlist and SPEF time differently from the final database\n  hand-off: $line\n  database: $reference"
  }
}
verdict
puts "HANDOFF CHECK PASS: $mode, standalone SDC, netlist and SPEF agree with the final database"
