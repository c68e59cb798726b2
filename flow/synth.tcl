source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# READ
source $::env(SCRIPTS_DIR)/synth_stdcells.tcl
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $::env(DESIGN_NAME)]
if {$::env(HYPOTHESES) != 32} {
  lappend slang_args -G HYPOTHESES=$::env(HYPOTHESES)
}
foreach cell [get_liberty_cell_names] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
synth -top $::env(DESIGN_NAME) -run :coarse
yosys proc

# Every correlator registers its own copy of the pilot code, the enable and the clear, and
# opt_merge would fold the copies back into one flop that drives all 32 accumulator loops.
setattr -set keep 1 w:u_correlator_bank.code_q w:u_correlator_bank.enable_q w:u_correlator_bank.clear_q %u %u %ci1 t:\$dff %i

synth -flatten -top $::env(DESIGN_NAME) -run coarse:fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

synth -top $::env(DESIGN_NAME) -run fine:check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# SE stays tied low here. The scan stage moves it to test_mode, so that shift opens every gate.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN.
yosys rename -wire t:*DFF*
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend lib_dont_use_args -dont_use $pattern
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC MAPPING
abc {*}$abc_args
splitnets
opt_clean -purge
# Every constant input gets a tie cell of its own, which placement puts beside its load.
hilomap -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
select -set logic_cells t:* t:BUF* %d t:TIE* %d
tee -o $::env(REPORTS_DIR)/synth_cells.txt select -count @logic_cells
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
