# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift and test mode are off in functional operation, which also holds every clock gate under its own enable.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank macro has a typical view only, so it carries 10% instead of 5% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# CLK INTERFACES
set clk_outside [at_mean_arrival clk]

# sample input
set_input_delay {*}$clk_outside -max 450 [get_ports {smp_in_valid smp_in_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {smp_in_valid smp_in_data[*]}]

# resampler control
set rsm_ports [get_ports {rsm_phase[*] rsm_phase_valid rsm_slip_req rsm_slip_dir}]
set_output_delay {*}$clk_outside -max 450 $rsm_ports
set_output_delay {*}$clk_outside -min 0 $rsm_ports

# sample output
set out_ports [get_ports {smp_out_valid smp_out_data[*] smp_out_frame smp_out_locked}]
set_output_delay {*}$clk_outside -max 400 $out_ports
set_output_delay {*}$clk_outside -min 0 $out_ports

# cascade
set casc_in_ports [get_ports {casc_sum_in_* casc_dec_in_*}]
set_input_delay {*}$clk_outside -max 500 $casc_in_ports
set_input_delay {*}$clk_outside -min 0 $casc_in_ports
set casc_out_ports [get_ports {casc_sum_out_* casc_dec_out_*}]
set_output_delay {*}$clk_outside -max 500 $casc_out_ports
set_output_delay {*}$clk_outside -min -25 $casc_out_ports

# test controls and scan chains 0 to 14
set clk_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$clk_outside -max 500 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$clk_outside -max 500 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# PCLK INTERFACES
set pclk_outside [at_mean_arrival pclk]

# APB at 40% of the pclk period
set apb_in_ports [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -max 4000 $apb_in_ports
set_input_delay {*}$pclk_outside -min 0 $apb_in_ports
set apb_out_ports [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max 4000 $apb_out_ports
set_output_delay {*}$pclk_outside -min 0 $apb_out_ports

# scan chain 15
set_input_delay {*}$pclk_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Toggles cross through synchronizers and the held words are stable when captured,
# so each direction is bounded to one clk period with the tree latency left out, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold across the asynchronous boundary has no meaning, because the capture edge is at an arbitrary phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# rst_n and presetn are asynchronous and reach only their own reset synchronizers. Their paths are bounded
# to one clk period, and removal is not checked because release is synchronized inside.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
