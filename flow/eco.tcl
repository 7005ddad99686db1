# TIMING ECO ON THE ROUTED DATABASE
# Run through the flow's 'make run' in the ECO variant, whose results folder
# holds a copy of the routed 6_final database. Timing is repaired on
# extracted parasitics, and only the nets of new, moved or resized cells are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(LEVEL_VIEW)] && $::env(LEVEL_VIEW) ne ""} {
  source $::env(LEVEL_VIEW)
}
set_propagated_clock [all_clocks]

# EXTRACTION
# Nominal rules, scaled to the corners as sign-off scales them.
proc extract_corners {} {
  set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  foreach {corner scale} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $rules
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/eco_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
}
extract_corners
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# A database that meets timing on its extracted parasitics is kept as routed.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  utl::info FLW 962 "No setup or hold violation on extracted parasitics, the routed database is kept."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
repair_timing_helper
detailed_placement
check_placement

# Nets of every new, moved or resized cell lose their wires, and global
# routing then routes them again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "[dict size $touched] nets are routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTING AND FILL
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "ECO left nets unrouted."
}

# RESULT
extract_corners
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
