# Test of the ECO's repeated electrical repair (eco_repeat_repair_design in flow/eco.tcl) with a stand-in
# repair_design that raises an error. The procedure is read from flow/eco.tcl as it stands. With CASE = limit and
# RSZ-0074, the timing as the SDC sets it must let the stage go on; with CASE = over, a 1 ps slew limit on every
# pin must stop it with ECO FAIL; with CASE = other, another error (RSZ-0099) must not be taken for RSZ-0074.
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set ::eco_slew_margin 5
set ::eco_cap_margin 5
set text [read [open $::env(FLOW_DIR)/eco.tcl]]
if {![regexp {\nproc eco_repeat_repair_design \{\} \{\n.*?\n\}\n} $text definition]} {
  puts "REPEAT TEST WRONG no eco_repeat_repair_design in flow/eco.tcl"
  exit 2
}
eval $definition
set case $::env(CASE)
proc repair_design {args} {
  utl::error RSZ [expr {$::case eq "other" ? 99 : 74}] "stand-in repair_design"
}
if {$case eq "over"} {
  set_max_transition 1 [current_design]
}
# The procedure's own exit becomes an error that the test reads.
rename exit real_exit
proc exit {{code 0}} {
  error "EXIT $code"
}
set status [catch {eco_repeat_repair_design} message]
puts "REPEAT TEST case $case status $status message $message"
if {$case eq "limit" && $status == 0} {
  puts "REPEAT TEST PASS went on"
} elseif {$case eq "over" && $status != 0 && $message eq "EXIT 1"} {
  puts "REPEAT TEST PASS stopped"
} elseif {$case eq "other" && $status != 0 && [string match *RSZ-0099* $message]} {
  puts "REPEAT TEST PASS passed the error on"
} else {
  puts "REPEAT TEST WRONG"
}
real_exit 0
