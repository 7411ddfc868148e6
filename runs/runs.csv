run,variant,stage,cells,flops,cell_area_um2,core_um,utilization_pct,wns_clk_s_ps,wns_clk_h_ps,wns_clk_q_ps,tns_ps,hold_ps,overflow,drc,record
1,base,synthesis,132632,13341,16923,,,,,,,,,,first_synthesis.rst
2,base,global placement,128302,13341,,454.68x99.36,44.8,-48.3,87.2,1204.7,-300.0,,,,first_placement.rst
3,r2,global placement,127893,13370,16862,432.81x94.50,49.3,-52.6,44.1,27.6,-450.6,,,,first_placement.rst
