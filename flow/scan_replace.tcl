# Flops become their scan twins here, before the power grid is built,
# because scan_replace fails on this kit once the grid exists.
source [file join [file dirname [info script]] scan_ports.tcl]
set_dft_config -max_length 1000 -max_chains [llength [scan_chain_ports]] -clock_mixing no_mix
scan_replace
