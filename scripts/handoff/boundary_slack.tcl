set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
set corner $::env(CORNER)
lassign [dict get $corners $corner] stdcell_corner sram_corner

# ROUTED TOP
# The tiles stand as their timing views, as the top's sign-off reads them.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/$stdcell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design whitener
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)

# TILE BOUNDARY
# Every path into or out of a tile passes one of its data pins.
set pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rotation_tile" *]] {
  if {[get_property $pin lib_pin_name] ne "clk"} {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  error "boundary_slack: no tile pin in the top"
}
set out [open $::env(REPORT) w]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    error "boundary_slack: no $check path through a tile pin"
  }
  set end [lindex $ends 0]
  puts $out [format "boundary_%s %s %.3f %s" $check $corner [get_property $end slack] \
    [get_full_name [get_property $end endpoint]]]
}
close $out
