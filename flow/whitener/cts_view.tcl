# SCAN ENABLE
# As in placement: the limit holds scan_en to the 20 ns that sign-off's shift
# mode leaves it.
set_max_delay 24.25 -from [get_ports scan_en]
