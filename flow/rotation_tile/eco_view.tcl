# SCAN ENABLE (the tile's ECO)
# scan_en is constant in capture, where sign-off's func mode holds it low.
# Sign-off's shift mode times it at the 40 ns shift clock, where the port
# keeps 20 ns of it. The flow's SDC times it in one 8.5 ns cycle, so in
# the sized tile its paths to the scan enables were the ECO's worst
# (+0.029 ns, tile_route_trial_1), while sign-off's worst was a multiplier
# path at +0.0565 ns (u_rotation.in_b[51]_reg to product_high[1][27]_reg)
# that the ECO's margin did not reach. As at the top, the net is held to the
# 20 ns that shift leaves it, with the 4.25 ns input delay of the SDC in its
# arrival; hold is left to the SDC.
set_max_delay 24.25 -from [get_ports scan_en]
