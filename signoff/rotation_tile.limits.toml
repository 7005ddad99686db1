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
