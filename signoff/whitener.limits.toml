kind = "block"
kit = "ihp-sg13g2"
cells = 28000                          # twice the top's own 14,000, tiles hardened

[limits]
ir_drop_pct = 1.5                      # 3% per rail, shared equally with the tile

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"         # TopMetal2 is left to the chip's supply

# CLOCKS
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 17.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# PORTS
[[timing.port]]
name = ["clk", "cfg_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "throughput_ratio"
value = "bench_chirp_cycles / bench_chirp_budget_cycles"
max = 1.0

# OUTLINE
# Four tiles of 935.5 x 1,398.6 um (60% utilization, 1.5:1 tall) in a row with
# channels of at most 50 um, the seven 512x64 macros along the north edge with
# their pins south, and the top at about 2.5:1 (within 10%). A single strip of
# the seven macros is about 5,630 um wide, and at 2.5:1 that is a die of about
# 5,630 x 2,250 um; two strips at 2.5:1 come to about 5,550 x 2,220 um.
[[goal]]
figure = "die_area_um2"
max = 1.27e7
