source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# KEPT MODULES
# The front end names each module after its instance path. A kept module gets
# its plain name back, and each must exist exactly once, so that a renamed
# register file fails here rather than vanishing into the flat netlist.
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
  select -assert-mod-count 1 $module\$*
  set elaborated [string trim [tee -q -s result.string select -list-mod $module\$*]]
  yosys rename $elaborated $module
  chtype -map $elaborated $module
  setattr -mod -set keep_hierarchy 1 $module
}

# COARSE
synth -top $::env(DESIGN_NAME) -flatten -run :fine

# FINE
synth -top $::env(DESIGN_NAME) -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Flops are named after the bits they drive, before mapping splits them,
# so that equivalence and scan reports can match them to the RTL.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# LATCHES AND FLOPS
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# LOGIC
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# TIES
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
