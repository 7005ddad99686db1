set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
set corner $::env(CORNER)
lassign [dict get $corners $corner] stdcell_corner sram_corner

# ROUTED TOP
# One corner to a session, since with several loaded every arc of the model
# takes the slow corner's clock to output.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/$stdcell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design whitener
read_spef $::env(SPEF)

# FUNCTIONAL MODE
# The SDC comes without its driving cells, or every arc would carry the
# clock port's driver as well.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)

# scan_en is freed again, so that the model keeps its setup and hold to the
# scan enables, which the chip times in shift.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name whitener_$corner -cell_name whitener $::env(OUTPUT)
