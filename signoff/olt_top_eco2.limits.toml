# Hollandite-OLT top level after its second ECO, with the top's limits
kind = "block"
kit = "ihp-sg13g2"

# about 13,000 cells of its own planned; the ceiling is twice that
cells = 26000

[limits]
# 3% static drop per rail, shared out: 1.5% in the top, 1.5% inside each tile
ir_drop_pct = 1.5

[routing]
# signals on Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# core clock, 140 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

# register-port clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz on both clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["clk_reg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# sample bus from the decimator
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

# epoch tick from the receiver time base
[[timing.port]]
name = ["epoch_tick"]
modes = ["func"]
input_ns = [0.0, 3.6]

# dump stream to the DMA
[[timing.port]]
name = ["dump_data*", "dump_valid", "dump_last"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["dump_ready"]
modes = ["func"]
input_ns = [0.0, 3.2]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every port in scan shift: 40% of the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at the block's edge
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# the workload's epoch time: tagged sample in to the last record word out
[[goal]]
figure = "bench_epoch_cycles"
max = 1400

# outline at RTL freeze: five tiles at 58% (622,483 um2 each), and the top's
# 278,353 um2 of cells with 571,428 um2 of SRAMs at 52% of what the tiles
# leave; the L is 82% of its 1.4:1 bounding box, which this figure measures
[[goal]]
figure = "die_area_um2"
max = 5790000
