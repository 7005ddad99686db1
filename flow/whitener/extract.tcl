# EXTRACTION OF THE TOP'S FINAL DATABASE (TOP_ECO=0)
# Without the ECO stage, the slow and fast parasitics that flat timing reads
# are extracted here, as the ECO stage extracts them: nominal rules with the
# capacitance scaled to the corner, each corner in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
foreach {corner scale} {slow 1.12 fast 0.88} {
  set script $::env(RESULTS_DIR)/extract_$corner.tcl
  set out [open $script w]
  puts $out "read_db $::env(RESULTS_DIR)/6_final.odb"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"
  puts $out "adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale"
  puts $out "write_spef $::env(RESULTS_DIR)/eco_$corner.spef"
  close $out
  exec $::env(OPENROAD_EXE) -no_init -exit $script >@ stdout 2>@ stderr
}
