# GLOBAL ROUTE OF THE TOP
# Run through the flow's 'make run' in place of its own step, whose
# incremental rerouting stops on the overflow that this route goes on with.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] grt_rules.tcl]

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -allow_congestion -congestion_iterations 10 -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
