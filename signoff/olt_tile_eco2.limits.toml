# Hollandite-OLT tile after its second ECO, with the tile's limits
kind = "block"
kit = "ihp-sg13g2"

# about 15,000 cells planned; the ceiling is twice that
cells = 30000

[limits]
# 3% static drop per rail, shared out: 1.5% inside the tile, 1.5% in the top
ir_drop_pct = 1.5

[routing]
# signals and stripes on Metal1 to Metal4
top_layer = "Metal4"
top_supply_layer = "Metal4"

# core clock, 140 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

# scan shift, 25 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.215]

# outline at 58% utilization: 361,040 um2 of placed, scanned and repaired
# cells at RTL freeze, over 0.58
[[goal]]
figure = "die_area_um2"
max = 623000
