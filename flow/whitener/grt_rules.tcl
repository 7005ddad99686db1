# CLOCK WIRE RULES
# The tree's root nets carry a rule of double width and spacing. Global
# routing that cannot remove its overflow drops such a rule one net at a time
# and starts its rounds again, which did not end at the top. The rules are
# dropped here, ahead of it.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
utl::info FLW 971 "Wire rules taken off $count nets."
