# Pin regions along each edge as fractions of the die's width or height,
# west or south first. Groups keep a bus in bit order, next to its logic.


proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

proc edge_region {edge start end} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {($edge in {top bottom} ? [$die dx] : [$die dy]) / double($dbu)}]
  return [format "%s:%.3f-%.3f" $edge [expr {$start * $length}] [expr {$end * $length}]]
}

# NORTH, CLOCK AND PHASE IN THE MIDDLE
set_io_pin_constraint -region [edge_region top 0.495 0.505] -pin_names [port_names clk_s]
set_io_pin_constraint -region [edge_region top 0.510 0.525] -pin_names [port_names {phase_north[*]}]

# NORTH, WEST HALF, DCO AND LO WORDS ABOVE THE OUTPUT UNIT
set out_pins [port_names {out_valid out_status[*] out_dco[*] out_lo0[*] out_lo1[*] out_lo2[*] out_lo3[*]}]
set_io_pin_constraint -region [edge_region top 0.08 0.32] -pin_names $out_pins
set_io_pin_constraint -group -order -pin_names $out_pins

# SOUTH, EAST THIRD, ADC SAMPLES BELOW THE DECIMATOR
set adc_pins [port_names {adc_sample0[*] adc_sample1[*]}]
set_io_pin_constraint -region [edge_region bottom 0.87 0.97] -pin_names $adc_pins
set_io_pin_constraint -group -order -pin_names $adc_pins

# WEST, CONFIGURATION LINK ON THE UPPER HALF
set cfg_pins [port_names {cfg_valid cfg_first cfg_last cfg_ready cfg_data[*]}]
set_io_pin_constraint -region [edge_region left 0.55 0.95] -pin_names $cfg_pins
set_io_pin_constraint -group -order -pin_names $cfg_pins

# WEST, RESETS, PHASE AND TEST BELOW
set test_pins [port_names {rst_s_n rst_h_n rst_q_n phase_west[*] scan_clk test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region [edge_region left 0.08 0.45] -pin_names $test_pins
