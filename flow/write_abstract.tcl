read_db $::env(ODB)

# LEF
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  exit
}

# TIMING VIEW
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib 1.12}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib 0.88}
  typ {sg13g2_stdcell_typ_1p20V_25C.lib 1.0}
}
set corner $::env(CORNER)
lassign [dict get $corners $corner] library scale
read_liberty $platform/lib/$library

# A routed block is extracted with the kit's nominal rules and its
# capacitance scaled to the corner, as sign-off extracts. A block with a tree keeps it in the
# view, and a placed block's ideal clock carries no latency.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set tree [expr {$routed || ([info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE))}]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  set spef [file rootname $::env(LIB)].spef
  write_spef $spef
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -source 0 [all_clocks]
}
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIB)
