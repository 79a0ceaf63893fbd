source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ELABORATE, KEEP THE UNITS, THEN FLATTEN
# Each module above the keep size is optimized on its own before the flatten, which keeps Yosys's passes
# small.
set kogge_stone "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) {*}$kogge_stone
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) {*}$kogge_stone
chformal -remove
delete {t:$print}

# REGISTER NAMES
# Each flop takes the name of the register bit that it drives, so equivalence matches registers by name
# and the stage-balance report finds the score_s<N>_* stages.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# FLOPS
# DFFHQx4 has no scan twin, and the flops are LVT, so the other flavours are kept out of dfflibmap.
set flop_dont_use $lib_dont_use_args
foreach pattern {DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL} {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap {*}$lib_args {*}$flop_dont_use
opt
setundef -zero

# LOGIC
log_cmd abc {*}$abc_args
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
