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

# CLOCK STEPS
# The clock steps read clock arrivals many times. With the flow's multicycle
# paths from each clock to the scan inputs loaded, one mean arrival over the
# top's registers took 162 s, and 5 s without them, so they are taken off
# here and the SDC is read again afterwards.
foreach clock [all_clocks] {
  unset_path_exceptions -from $clock
}
# The clock nets are mended first, so that the level's own clock step
# judges its targets on the final tree.
source [file join [file dirname [info script]] clock_nets.tcl]
if {[info exists ::env(LEVEL_CLOCKS)] && $::env(LEVEL_CLOCKS) ne ""} {
  source $::env(LEVEL_CLOCKS)
}
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(LEVEL_VIEW)] && $::env(LEVEL_VIEW) ne ""} {
  source $::env(LEVEL_VIEW)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
# Slew, capacitance and fanout first, with the tree in place, so that
# timing repair starts from legal nets.
repair_design_helper
source [file join [file dirname [info script]] fanout_repair.tcl]
repair_timing_helper
detailed_placement
check_placement
# Buffers from repair join the supplies here.
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
