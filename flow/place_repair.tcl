# Setup repair on placement estimates. Hold waits for the clock tree. The
# passes are bounded, because repair would otherwise keep adding buffers on
# paths that need another register stage in the RTL.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes 10
detailed_placement
check_placement
estimate_parasitics -placement

# Buffers from repair join the supplies here, as no later step of
# placement connects them.
global_connect
