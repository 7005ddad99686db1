kind = "block"
kit = "ihp-sg13g2"
cells = 34000                          # twice the planned 17,000

[limits]
ir_drop_pct = 1.5                      # 3% per rail, shared equally with the top

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# OUTLINE
# At RTL freeze the routed tile holds 795,061 um2 of cells; at 60% utilization
# that is a core of 1.325e6 um2, and the die adds a margin of about 2% for the
# pins and the ends of the straps.
[[goal]]
figure = "die_area_um2"
max = 1.35e6
