read_db $::env(ODB)

# LEF
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  exit
}

# TIMING VIEW
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
}
set corner $::env(CORNER)
read_liberty $platform/lib/[dict get $corners $corner]
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The top's clock tree supplies the latency, so the view carries none.
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIB)
