# Flops become their scan twins here, before the power grid is built,
# because scan_replace fails on this kit once the grid exists.
set_dft_config -max_length 1000 -max_chains [llength $::env(SCAN_PORTS)] -clock_mixing no_mix
scan_replace
