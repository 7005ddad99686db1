# PORT NET NAMES
# A port buffer takes the port onto a net of its own, and the net that it
# leaves keeps the port's name. Written out, that name joins the two nets
# again (top_signoff_3: structure saw scan_in[24], scan_in[25] and test_mode
# with two drivers), so the port's name goes back to the port's net.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq [$bterm getName]} {
    continue
  }
  set named [$block findNet [$bterm getName]]
  if {$named eq "NULL"} {
    continue
  }
  regsub -all {[^A-Za-z0-9]} [$bterm getName] _ label
  $named rename port_side_$label
  $port_net rename [$bterm getName]
  incr renamed
}
utl::info FLW 964 "$renamed port nets take their ports' names back."
