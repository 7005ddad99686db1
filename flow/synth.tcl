source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# ARRAY SHAPES
# Flops of an unpacked array are named by element and bit further down, as a
# reader with memory inference names them. The rtl check could not pair
# coef_s_i[n]_reg with coef_s_i[r][b], and 936 registers stayed unproved in
# tile_signoff_6. The RTL is read once more with inference, only to learn the
# shapes that --no-implicit-memories flattens into one vector. dump -m keeps
# the module header where one module holds every memory, as at the top.
set arrays {}
if {[env_var_equals SYNTH_RTL_NAMES 1]} {
  design -push
  set slang_args $::env(SYNTH_SLANG_ARGS)
  set ::env(SYNTH_SLANG_ARGS) [lsearch -all -inline -not -exact $slang_args --no-implicit-memories]
  read_design_sources
  set ::env(SYNTH_SLANG_ARGS) $slang_args
  hierarchy -top $::env(DESIGN_NAME)
  set module ""
  foreach line [split [tee -q -s result.string dump -m m:*] "\n"] {
    if {[regexp {^module \\(\S+)} $line -> module]} {
      continue
    }
    if {[regexp {^\s*memory (.*)\\(\S+)$} $line -> shape memory]} {
      set width 1
      set offset 0
      regexp {width (\d+)} $shape -> width
      regexp {size (\d+)} $shape -> size
      regexp {offset (-?\d+)} $shape -> offset
      lappend arrays $module $memory $width $size $offset
    }
  }
  design -pop
}

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# KEPT MODULES
# The front end names each module after its instance path. A kept module gets
# its plain name back, and each must exist exactly once, so that a renamed
# register file fails here rather than vanishing into the flat netlist.
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
  select -assert-mod-count 1 $module\$*
  set elaborated [string trim [tee -q -s result.string select -list-mod $module\$*]]
  yosys rename $elaborated $module
  chtype -map $elaborated $module
  setattr -mod -set keep_hierarchy 1 $module
}

# COARSE
# State registers keep the RTL's encoding, so that every register of the
# netlist matches one of the RTL by name and value.
chformal -remove
# REGISTER NAMES
# Flattening merges a register's output wire with the parent's net, and the
# lower name in byte order is kept, so a register that drives a module's
# output took the parent's name (c_lam[0]_reg for u_boundary.c_lam).
# Every wire that a register drives inside a module below the top is marked
# here, and the marked name wins the merge.
yosys proc
foreach module [split [string trim [tee -q -s result.string select -list-mod *]]] {
  if {$module eq "" || $module eq $::env(DESIGN_NAME)} {
    continue
  }
  setattr -set rtl_register 1 "$module/t:\$*dff*" %x:+\[Q\] "$module/w:*" %i
}

# EQUAL REGISTERS
# Flops are cut into the slices that are read, and unread slices are removed,
# before equal flops are merged. Otherwise two equal vectors that are each
# read only in part (element_tag and entry_tag) merge whole, and entry_tag[8:4]
# kept the name element_tag, which the RTL does not have for those bits.
if {[env_var_equals SYNTH_RTL_NAMES 1]} {
  flatten
  splitcells t:\$*dff*
  opt_clean
}

synth -top $::env(DESIGN_NAME) -flatten -booth -nofsm -run :fine

# Adders get parallel-prefix carries before the generic mapping would give
# them ripple chains, which are too slow for the 40-bit sums at 8.5 ns.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# FINE
# The stock script's quick ABC pass is left out where flops must match the
# RTL. It proved bit 15 of boundary_unit's mant always 1 once loaded, so the
# flop, which has no reset and starts at 0 in the rtl check, became a tie,
# and the 6 registers behind it stayed unproved. The flow's own ABC pass maps
# the logic further down either way.
set fine_args {}
if {[env_var_equals SYNTH_RTL_NAMES 1]} {
  lappend fine_args -noabc
}
synth -top $::env(DESIGN_NAME) -booth {*}$fine_args -run fine:check
delete t:\$print
opt -purge

# Flops are named after the bits they drive, before mapping splits them,
# so that equivalence and scan reports can match them to the RTL.
splitnets

# ARRAY REGISTER NAMES
# A bit of a flattened array is renamed after its element and bit
# (coef_s_i[1][3] for bit 3 of coef_s_i), as the RTL's memories name them.
# Arrays are declared ascending ([2], [1:3]), so the first element holds the
# upper bits of the vector. Every bit goes through a temporary name first,
# because a one-bit array's new names are its old ones in another order.
set renames [dict create]
foreach {elaborated memory width size offset} $arrays {
  set base $elaborated
  set path ""
  regexp {^([^$]+)\$[^.]*\.?(.*)$} $elaborated -> base path
  if {$base in [env_var_or_empty SYNTH_KEEP_MODULES]} {
    set module $base
    set name $memory
  } else {
    set module $::env(DESIGN_NAME)
    set name [string trimleft $path.$memory .]
  }
  set wires [split [string trim [tee -q -s result.string select -list $module/w:$name*]]]
  for {set bit 0} {$bit < $width * $size} {incr bit} {
    if {"$module/$name\[$bit\]" ni $wires} {
      continue
    }
    set new "$name\[[expr {$offset + $size - 1 - $bit / $width}]\]"
    if {$width > 1} {
      append new "\[[expr {$bit % $width}]\]"
    }
    dict lappend renames $module "$name\[$bit\]" $new
  }
}
dict for {module pairs} $renames {
  yosys cd $module
  foreach {old new} $pairs {
    yosys rename $old $new.array
  }
  foreach {old new} $pairs {
    yosys rename $new.array $new
  }
  yosys cd ..
}

yosys rename -wire -suffix _reg t:\$_*DFF*

# LATCHES AND FLOPS
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# LOGIC
# ABC maps for delay against the clock period, not with the flow's area
# script, which left the multipliers 2.4 ns slow after placement.
setundef -zero
abc {*}$lib_args {*}$lib_dont_use_args -D $clock_period
splitnets
opt_clean -purge

# TIES
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
