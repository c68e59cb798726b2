# Probe: the port reference register that at_mean_arrival picks, and the FF hold slack into one cascade flip-flop,
# with the SDC read before the SPEF (as flow/eco.tcl and flow/final.tcl do) or after it (as scripts/worst_paths.tcl
# and the sign-off run do). Not part of any make target; run by hand on a final database, for example:
#   ORDER=sdc_first FLOW_DIR=$PWD/flow ASAP7_USE_VT="LVT RVT SLVT" STAGE_IN=build/flow/6_final.odb \
#     SPEF=build/flow/6_final.spef SDC_FILE=constraints/tadley_pfs_func.sdc openroad -no_init -exit scripts/probe_reference_order.tcl
# and again with ORDER=spef_first.
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
if {$::env(ORDER) eq "sdc_first"} {
  read_sdc $::env(SDC_FILE)
  foreach scene {ss ff} { read_spef -corner $scene $::env(SPEF) }
} elseif {$::env(ORDER) eq "spef_first"} {
  foreach scene {ss ff} { read_spef -corner $scene $::env(SPEF) }
  read_sdc $::env(SDC_FILE)
} else {
  error "ORDER must be sdc_first or spef_first"
}
puts "ORDER $::env(ORDER) reference [lsort [array names ::clock_arrival::chosen]]"
report_checks -path_delay min -corner ff -through [get_pins {u_cascade.arrival_phase[1]$_SDFF_PP0_/D}] -format full -digits 2
