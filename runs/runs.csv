run,variant,stage,cells,flops,cell_area_um2,core_um,utilization_pct,wns_clk_s_ps,wns_clk_h_ps,wns_clk_q_ps,tns_ps,hold_ps,overflow,drc,record
1,base,synthesis,132632,13341,16923,,,,,,,,,,first_synthesis.rst
2,base,global placement,128302,13341,,454.68x99.36,44.8,-48.3,87.2,1204.7,-300.0,,,,first_placement.rst
3,r2,global placement,127893,13370,16862,432.81x94.50,49.3,-52.6,44.1,27.6,-450.6,,,,first_placement.rst
4,r3,global placement,127585,13430,17310,432.81x94.50,49.2,-51.5,104.0,5.2,-286.3,-3.3,,,
5,r4,clock tree,134338,13430,17910,432.81x94.50,50.7,-37.4,80.9,103.2,-125.1,11.0,,,clock_tree.rst
6,r4,global route,134545,13430,17925,432.81x94.50,50.7,-56.8,28.7,191.3,-224.9,12.0,0,,clock_tree.rst
7,r5,clock tree,134256,13430,17911,432.81x94.50,50.7,-53.9,,,-219.9,9.2,,,clock_tree.rst
8,r5,global route,134465,13430,17927,432.81x94.50,50.7,-73.9,26.6,165.3,-315.9,12.0,0,,clock_tree.rst
9,r6,global placement,126694,,,432.81x94.50,49.0,-20.3,103.3,11.7,-67.0,-3.8,,,placement_r6.rst
10,r7,clock tree,131889,,,419.42x91.53,53.2,,,,,11.1,,,clock_tree.rst
11,r7,global route,132126,,,419.42x91.53,,,,,,,0,,
12,r8,clock tree,133433,,,419.42x91.53,,,,,,14.8,,,signoff_r8.rst
13,r8,global route,133591,,,419.42x91.53,,,,,,,0,,signoff_r8.rst
14,r8,sign-off,133599,,17728,419.42x91.53,53.5,,,,,-0.3,0,0,signoff_r8.rst
15,r9,clock tree,,,,419.42x91.53,,,,,,17.7,,,signoff_r9.rst
16,r9,global route,137799,,,419.42x91.53,,,,,,,0,,signoff_r9.rst
17,r9,sign-off,137807,,18033,419.42x91.53,54.3,,,,,5.7,0,0,signoff_r9.rst
18,r10,clock tree,,,,419.42x91.53,,,,,,17.8,,,signoff_r10.rst
19,r10,global route,,,,419.42x91.53,,,,,,,0,,signoff_r10.rst
20,r10,sign-off,137577,,18021,419.42x91.53,54.3,,,,,-11.1,0,0,signoff_r10.rst
21,r11,clock tree,,,,419.42x91.53,,,,,,17.8,,,signoff_r11.rst
22,r11,global route,,,,419.42x91.53,,,,,,,0,,signoff_r11.rst
23,r11,sign-off,137719,,18031,419.42x91.53,54.3,,,,,-14.9,0,0,signoff_r11.rst
24,r12,clock tree,,,,419.42x91.53,,,,,,17.8,,,signoff_r12.rst
25,r12,global route,,,,419.42x91.53,,,,,,,0,,signoff_r12.rst
26,r12,sign-off,137787,13433,18036,419.42x91.53,54.3,,,,,8.7,0,0,signoff_r12.rst
27,r12 ECO,ECO detailed route,137788,13433,,419.42x91.53,,,,,,,,232,signoff_r12.rst
28,r13,clock tree,,,,419.42x91.53,,,,,,17.8,,,signoff_r13.rst
29,r13,global route,,,,419.42x91.53,,,,,,,0,,signoff_r13.rst
30,r13,sign-off,137800,13433,18038,419.42x91.53,54.3,,,,,9.0,0,0,signoff_r13.rst
31,r13 trials,global route,,,,419.42x91.53,,,,,,,,,clock_tree.rst
32,r14,clock tree,,,,419.42x91.53,,,,,,9.3,,,signoff_r14.rst
33,r14,global route,,,,419.42x91.53,,,,,,,0,,signoff_r14.rst
34,r14,sign-off,137622,13433,18025,419.42x91.53,54.3,,,,,-3.0,0,0,signoff_r14.rst
35,r14 ECO,sign-off after the hold ECO (one cell swapped),137622,13433,18025,419.42x91.53,54.3,,,,,9.2,0,0,signoff_r14_eco.rst
36,r15 trial,global route and shift hold pass,,,,419.42x91.53,,,,,,17.9,0,,trial_r15.rst
37,r15 trial,partial sign-off (parasitics slack electrical clocks),,13433,,419.42x91.53,54.3,,,,,11.0,0,0,trial_r15.rst
38,r15 parity ECO,netlist stage (cone copied and placed; not routed),137866,13424,,419.42x91.53,,,,,,,,,eco_parity_r15.rst
39,tree trial,gate and SRAM drive rule at global route (r14 placement),,,,419.42x91.53,,,,,,,0,,clock_tree.rst
40,r16,global route and shift hold pass,,,,419.42x91.53,,,,,,18.0,0,,signoff_r16.rst
41,r16,sign-off,137914,13433,18051,419.42x91.53,54.3,,,,,11.2,0,0,signoff_r16.rst
42,parity,ECO netlist stage and route tries on release 1.2 (r16),,,,,,,,,,,,,eco_parity.rst
43,parity,ECO route in the router's view with rule check and keep-outs (tries 10 to 12 on release 1.2's database),,,,,,,,,,,,,eco_parity.rst
44,r17,sign-off of the hold ECO variant (release 1.3),142808,13514,18666,419.42x91.53,55.9,,,,,3.1,0,0,signoff_r17.rst
45,r18,sign-off of one make signoff of a clean checkout (release 1.4),142805,13514,18666,419.42x91.53,55.9,,,,,0.07,0,0,signoff_r18.rst
46,r19,sign-off of one make signoff of a clean checkout (views check failed on r18's pin table),140491,13530,18387,419.42x91.53,55.2,,,,,10.6,0,0,signoff_r20.rst
47,r20,sign-off of one make signoff of a clean checkout (release 1.5),140491,13530,18387,419.42x91.53,55.2,,,,,10.6,0,0,signoff_r20.rst
48,r21,placement of one make signoff of a clean checkout (stopped during detailed placement; pin table taken from it),,,,419.42x91.53,,,,,,,,,signoff_r22.rst
49,r22,sign-off of one make signoff of a clean checkout (release 1.6),138099,13547,18129,419.42x91.53,54.5,,,,,9.7,0,0,signoff_r22.rst
