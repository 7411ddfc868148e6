# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# clk_s still runs the divider, which is not scanned
create_clock -name clk_s -period 813.8 [get_ports clk_s]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -setup 24.5 [get_clocks clk_s]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the clock muxes pass scan_clk to every scanned register
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner
set typical_only [get_lib_cells {*/fakeregfile_* */fakeram*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# The tester gets 3 ns of the 10 ns shift cycle each way.
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# In shift the functional ports see the tester, with the same 3 ns budget
set functional_inputs [get_ports {adc_sample0[*] adc_sample1[*] cfg_data[*] cfg_valid cfg_first cfg_last}]
set functional_outputs [get_ports {out_dco[*] out_lo0[*] out_lo1[*] out_lo2[*] out_lo3[*] out_valid out_status[*] cfg_ready phase_north[*] phase_west[*]}]
set_input_delay {*}$scan_clock -max 3000 $functional_inputs
set_input_delay {*}$scan_clock -min 0 $functional_inputs
set_output_delay {*}$scan_clock -max 3000 $functional_outputs
set_output_delay {*}$scan_clock -min 0 $functional_outputs

# DIVIDER TO PHASE REGISTERS
# In shift the phase registers run on scan_clk while the divider still runs
# on clk_s, so these paths are asynchronous. They are bounded by one clk_s
# period, and hold does not apply.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_s] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_s] -to [get_clocks scan_clk]

# RESETS
# The reset pins are asynchronous, and in test mode they bypass the
# synchronizers and reach every register. They are held during shift, so
# half a scan_clk period bounds them, and no hold relation exists.
set reset_ports [get_ports {rst_s_n rst_h_n rst_q_n}]
set_max_delay 5000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
