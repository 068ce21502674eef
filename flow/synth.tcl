# ==============================================================
# synth.tcl  Yosys synthesis of cpr_top
# ==============================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set lib_args {}
foreach lib $::env(LIB_FILES) {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# ==============================================================
# Generic synthesis
# ==============================================================

synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Flip-flops are named after the register bit they hold, which keeps the
# equivalence proofs short. The renaming follows opt, whose flip-flop pass
# rebuilds cells under new private names.
opt -purge
splitnets
yosys rename -wire t:*DFF*

# ==============================================================
# Mapping
# ==============================================================

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set period_ps [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

if {$::env(ABC_AREA)} {
    set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
    set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
    -constr $::env(OBJECTS_DIR)/abc.constr -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ==============================================================
# Reports and netlist
# ==============================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args

# Logic cells, without the buffers that ABC and insbuf add and without ties
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set tie_low  [lindex $::env(TIELO_CELL_AND_PORT) 0]
select -set logic_cells t:* t:sg13g2_buf_* %d t:$tie_high %d t:$tie_low %d
tee -o $::env(REPORTS_DIR)/synth_stat_logic.txt stat {*}$lib_args @logic_cells
select -clear

check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
