# CLOCKS
create_clock -name clk_s -period 813.8 [get_ports clk_s]

# The divided clocks start at the clock-mux outputs, where test_mode = 0
# leaves exactly one clock. A generated clock on the divider register itself
# stops the tree builder, so the source pin is the mux.
create_generated_clock -name clk_h -source [get_ports clk_s] -divide_by 2 \
  [get_pins u_mux_h.u_select/Y]
create_generated_clock -name clk_q -source [get_ports clk_s] -divide_by 4 \
  [get_pins u_mux_q.u_select/Y]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 24.5 [get_clocks clk_s]
set_clock_uncertainty -setup 48.9 [get_clocks clk_h]
set_clock_uncertainty -setup 97.7 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops and clock gates take their functional inputs.
# The flow leaves scan_en free so that hold is repaired on the shift paths.
if {![info exists ::flow_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# ADC, SOUTH EDGE
set adc_clock [at_mean_arrival clk_s]
set adc_inputs [get_ports {adc_sample0[*] adc_sample1[*]}]
set_input_delay {*}$adc_clock -max 300 $adc_inputs
set_input_delay {*}$adc_clock -min 0 $adc_inputs

# PHASE OUTPUTS
# A neighbour on clk_s gets 400 ps, about half of the period.
set phase_clock [at_mean_arrival clk_s]
set phase_outputs [get_ports {phase_north[*] phase_west[*]}]
set_output_delay {*}$phase_clock -max 400 $phase_outputs
set_output_delay {*}$phase_clock -min 0 $phase_outputs

# DCO AND LO WORDS, NORTH EDGE
set out_clock [at_mean_arrival clk_q]
set out_ports [get_ports {out_dco[*] out_lo0[*] out_lo1[*] out_lo2[*] out_lo3[*] out_valid out_status[*]}]
set_output_delay {*}$out_clock -max 1300 $out_ports
set_output_delay {*}$out_clock -min 0 $out_ports

# CONFIGURATION LINK, WEST EDGE
set cfg_clock [at_mean_arrival clk_q]
set cfg_inputs [get_ports {cfg_data[*] cfg_valid cfg_first cfg_last}]
set_input_delay {*}$cfg_clock -max 1630 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 1630 [get_ports cfg_ready]
set_output_delay {*}$cfg_clock -min 0 [get_ports cfg_ready]

# RESETS
# The reset pins are asynchronous. Assertion must reach every synchronizer
# and the divider's re-phase register within one clk_s period, and no hold
# relation exists with any clock.
set reset_ports [get_ports {rst_s_n rst_h_n rst_q_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_ports -to [all_registers]
set_false_path -hold -from $reset_ports

# The reset also drops cfg_ready and out_valid at once. Those bounds add the
# same 800 ps to the port's output budget, which the bound counts in.
set_max_delay 2430 -ignore_clock_latency -from $reset_ports -to [get_ports cfg_ready]
set_max_delay 2100 -ignore_clock_latency -from $reset_ports -to [get_ports out_valid]

# SCAN PORTS
# With scan_en = 0 only scan_out is timed, from the last register of each
# chain. It gets 300 ps on clk_q like a slow neighbour's input.
set scan_clock [at_mean_arrival clk_q]
set_input_delay {*}$scan_clock -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]
