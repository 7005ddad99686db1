# ANTENNA ECO ON THE ROUTED TOP
# Runs after the timing ECO, on its last round's database, through the
# flow's 'make run' in a variant of its own, whose results folder holds that
# database as 6_eco_3.
#
# The global-route stage puts a diode beside each gate that a tile output
# drives (tile_antennas.tcl), because the tile's abstract has no antenna
# values and the tile's driver joins the top's wire only through the tile's
# pin. The timing ECO's hold repair then puts delay cells on such nets, and
# the new gate has no diode beside it. In make_signoff_3 the strict antenna
# check (make antenna-strict-top) read a ratio of 286 against 200 on
# u_link_turn.in_data[9], tile 3's output into a hold cell, with 251 of it on
# Metal3; the kit's deck and the flow's check pass that net, since they count
# the tile's driver, which joins only on a higher layer. The same check read
# 201 on a top net (_03710_, a mux select) that the flow's checker passes.
#
# This stage therefore gives every gate on a tile output net a diode beside
# it, repairs antennas with a 10% ratio margin, and routes only the nets
# whose pins or cells it changed. The flow's checker sees only the top's side
# of such a net (6 of the 251 on Metal3 above), so the diode must join the
# gate on a low layer: it stands next to the gate. A first version took any
# diode of the net within 20 um as beside the gate, and so left this net as
# it was (its diode stood 15 um away and joined on Metal4).
source $::env(SCRIPTS_DIR)/load.tcl

set clocks [open $::env(RESULTS_DIR)/6_clocks.sdc w]
puts $clocks "create_clock -name clk -period 8.5 \[get_ports clk\]"
puts $clocks "create_clock -name cfg_clk -period 17.0 \[get_ports cfg_clk\]"
close $clocks
load_design 6_eco_3.odb 6_clocks.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(LEVEL_VIEW)] && $::env(LEVEL_VIEW) ne ""} {
  source $::env(LEVEL_VIEW)
}
set_propagated_clock [all_clocks]

# Extraction in a session of its own for each corner, as in the timing ECO
# (flow/whitener/eco.tcl), for the report at the end and for sign-off's own
# checks downstream.
proc extract_corners {database} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set script $::env(RESULTS_DIR)/eco_extract_$corner.tcl
    set out [open $script w]
    puts $out "read_db $database"
    puts $out "define_process_corner -ext_model_index 0 X"
    puts $out "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"
    puts $out "adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale"
    puts $out "write_spef $::env(RESULTS_DIR)/eco_$corner.spef"
    close $out
    exec $::env(OPENROAD_EXE) -no_init -exit $script >@ stdout 2>@ stderr
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
}

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set near [ord::microns_to_dbu 5]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# GATES ON TILE OUTPUTS
# A gate is covered when a diode of the same net stands within 5 um of it.
proc has_diode_near {net gate near} {
  lassign [$gate getLocation] gx gy
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [$inst getLocation] dx dy
    if {abs($dx - $gx) <= $near && abs($dy - $gy) <= $near} {
      return 1
    }
  }
  return 0
}
set uncovered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rotation_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      set master [$gate getMaster]
      if {[$load getIoType] ne "INPUT" || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {![has_diode_near $net $gate $near]} {
        lappend uncovered [list $net $gate]
      }
    }
  }
}
utl::info FLW 980 "[llength $uncovered] gates on tile outputs without a diode beside them."

remove_fillers
global_route -start_incremental
set diodes 0
foreach pair $uncovered {
  lassign $pair net gate
  set inst [odb::dbInst_create $block $diode "eco_tile_antenna_$diodes"]
  incr diodes
  [$inst findITerm A] connect $net
  lassign [$gate getLocation] x y
  $inst setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  utl::info FLW 981 "Diode [$inst getName] on [$net getName] beside [$gate getName]."
}
global_connect
detailed_placement
check_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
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
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 982 "[dict size $touched] nets are routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_antenna.rpt

# ROUTING, ANTENNAS AND FILL
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_antenna_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas -ratio_margin 10]} {
  detailed_route {*}$route_args
}
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed -verbose]} {
  error "The antenna ECO left nets unrouted."
}

source [file join [file dirname [info script]] port_names.tcl]

# RESULT
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
extract_corners $::env(RESULTS_DIR)/6_1_fill.odb
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
