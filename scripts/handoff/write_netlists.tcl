read_db $::env(ODB)

# LOGIC NETLIST
# Fill, tap, decap and antenna cells have no logic and stay out of it.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# PHYSICAL NETLIST
# Every placed cell with its supplies, as the layout holds it, for LVS.
write_verilog -include_pwr_gnd $::env(PHYSICAL)
