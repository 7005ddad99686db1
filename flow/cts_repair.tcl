# CLOCK TREE REPAIR (POST_CTS_TCL)
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival, and timing is then repaired once.
# ORFS sources this file inside a procedure, so shared names carry '::'.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(LEVEL_VIEW)] && $::env(LEVEL_VIEW) ne ""} {
  source $::env(LEVEL_VIEW)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(LEVEL_CLOCKS)] && $::env(LEVEL_CLOCKS) ne ""} {
  source $::env(LEVEL_CLOCKS)
}
write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
repair_timing_helper
detailed_placement
check_placement
# Buffers from repair join the supplies here.
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
