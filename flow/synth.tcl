source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
# The hierarchy stays until the tracker's clock gates are in, because
# clockgate works on whole modules.
# Adders use the Kogge-Stone carry map, as the stock script does
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :coarse {*}$synth_args
# Register arrays become flip-flops word by word before the coarse passes,
# whose memory sharing would merge words into wider ones and so rename
# them away from the RTL. The output registers stay as written.
yosys proc
memory -nordff -nowiden
synth -run coarse:fine {*}$synth_args

# CLOCK GATES
# The test enable is tied low here and joined to scan_en in the database.
# The front end names each module after its instance, so the gated scope is
# every module below that instance.
set gated_modules "*\$$::env(DESIGN_NAME).$::env(BEACON_CLOCKGATE_SCOPE)*"
memory_map {*}$gated_modules
techmap {*}$gated_modules
opt -fast {*}$gated_modules
clockgate -pos $::env(BEACON_CLOCKGATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(BEACON_CLOCKGATE_MIN_FLOPS) {*}$gated_modules
flatten
tee -o $::env(REPORTS_DIR)/synth_clockgate.txt select -count t:$::env(BEACON_CLOCKGATE_CELL)

# FINE SYNTHESIS
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLIP-FLOPS AND LOGIC
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
