# Probe, not a make target: power recovery by repair_timing on a tree-stage database, judged at SS and FF on
# placement estimates. Writes the recovered database for scripts/stage_power.tcl to judge on the workload.
#   STAGE_IN=build/flow/4_cts.odb STAGE_OUT=recovered.odb RECOVER_PERCENT=100 FLOW_DIR=$PWD/flow \
#     ASAP7_USE_VT="LVT RVT SLVT" SDC_FILE=constraints/tadley_pfs_func.sdc openroad -no_init -exit scripts/probe_recover_power.tcl
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc figures {label} {
  set vt [dict create L 0 R 0 SL 0]
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      dict incr vt $tag
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "RECOVER %s ss setup wns %.1f ps, ff hold wns %.1f ps, standard cell area %.1f um2, LVT %d RVT %d SLVT %d" $label \
    [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff] [expr {double($area) / $dbu / $dbu}] \
    [dict get $vt L] [dict get $vt R] [dict get $vt SL]]
}

figures before
repair_timing -setup -recover_power $::env(RECOVER_PERCENT)
estimate_parasitics -placement
figures after
detailed_placement
check_placement
estimate_parasitics -placement
figures legalised
write_db $::env(STAGE_OUT)
