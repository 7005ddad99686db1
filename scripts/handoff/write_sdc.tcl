set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
lassign [dict get $corners $::env(CORNER)] stdcell_corner sram_corner

# ROUTED TOP
# The tiles and SRAMs stand as their timing views, as sign-off reads them.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/$stdcell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design whitener
read_spef $::env(SPEF)

# MODE
# The level's SDC measures the mean clock arrival on the built tree and
# writes each port budget against a register clock pin there, so the
# written file holds plain commands and no measurement.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 6 $::env(OUTPUT).part

# Times and loads are in the kit's units, which the written file leaves unsaid.
set written [open $::env(OUTPUT).part]
set text [read $written]
close $written
set out [open $::env(OUTPUT) w]
puts $out "set_units -time ns -capacitance pF"
puts -nonewline $out $text
close $out
file delete $::env(OUTPUT).part
