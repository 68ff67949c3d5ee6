# Hollandite-OLT tracking tile, second ECO
include = "signoff/olt_tile_eco2.limits.toml"
design = "designs/olt_tile_eco2.json"
patience = 2

[files]
# Release 1.3's tile. The second ECO changes only the tile's assertions, which
# synthesis leaves out, so the tile keeps release 1.3's netlist and layout.
synth = "build/olt_tile_eco1/eco_1_patch.v"
def = "build/olt_tile_eco1/final/olt_tile.def"
gds = "build/olt_tile_eco1/final/olt_tile.gds"

[frozen]
start = "build/olt_tile_eco1/final/olt_tile.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the second ECO changes no cell of the tile"

# The ECO's own targets: nothing added, removed, moved or routed anew
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/olt_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olt_tile.sdc"]

# Port budgets at the tile's edge. The top's broadcast and bus registers
# launch the inputs and its return register takes ctl_rdata. The top keeps
# 60% of the period for its clock-to-output and up to 2 mm of buffered wire.
[[timing.port]]
name = ["smp_*", "epoch_*", "ctl_sel", "ctl_we", "ctl_mdl", "ctl_addr*", "ctl_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.285]

[[timing.port]]
name = ["ctl_rdata*"]
modes = ["func"]
output_ns = [0.0, 4.285]

# The reset reaches every flop through the tile's own buffer tree
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.571]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the chains were stitched by release 1.2's layout flow, and the ECO's netlist keeps them"

# Power from the top's workload, through the tile that draws the most in it
# (the fifth), over the steady window from the workload's second to its fourth
# epoch boundary, when every channel tracks. The whole run would also count
# the host's set-up before the traffic, a third of the run, with the tiles
# stopped. make power finds the same window in its own run and fails if it
# differs from this one.
# The top feeds the Metal4 stripes from Metal5 straps 37.8 um apart for each
# net, so each net takes its current at the crossings of its stripes and
# straps, in the tile's own coordinates. The lists are written by
# scripts/power_sources.py from the grids of the top and the tile (make
# power-sources).
[power]
workload = "test=workload"
from_ns = 125635.922
to_ns = 184243.174
sources.VDD = [
  ["Metal4", 55.20, 28.35], ["Metal4", 105.60, 28.35], ["Metal4", 156.00, 28.35], ["Metal4", 206.40, 28.35], ["Metal4", 256.80, 28.35], ["Metal4", 307.20, 28.35],
  ["Metal4", 357.60, 28.35], ["Metal4", 408.00, 28.35], ["Metal4", 458.40, 28.35], ["Metal4", 508.80, 28.35], ["Metal4", 559.20, 28.35], ["Metal4", 609.60, 28.35],
  ["Metal4", 55.20, 66.15], ["Metal4", 105.60, 66.15], ["Metal4", 156.00, 66.15], ["Metal4", 206.40, 66.15], ["Metal4", 256.80, 66.15], ["Metal4", 307.20, 66.15],
  ["Metal4", 357.60, 66.15], ["Metal4", 408.00, 66.15], ["Metal4", 458.40, 66.15], ["Metal4", 508.80, 66.15], ["Metal4", 559.20, 66.15], ["Metal4", 609.60, 66.15],
  ["Metal4", 55.20, 103.95], ["Metal4", 105.60, 103.95], ["Metal4", 156.00, 103.95], ["Metal4", 206.40, 103.95], ["Metal4", 256.80, 103.95], ["Metal4", 307.20, 103.95],
  ["Metal4", 357.60, 103.95], ["Metal4", 408.00, 103.95], ["Metal4", 458.40, 103.95], ["Metal4", 508.80, 103.95], ["Metal4", 559.20, 103.95], ["Metal4", 609.60, 103.95],
  ["Metal4", 55.20, 141.75], ["Metal4", 105.60, 141.75], ["Metal4", 156.00, 141.75], ["Metal4", 206.40, 141.75], ["Metal4", 256.80, 141.75], ["Metal4", 307.20, 141.75],
  ["Metal4", 357.60, 141.75], ["Metal4", 408.00, 141.75], ["Metal4", 458.40, 141.75], ["Metal4", 508.80, 141.75], ["Metal4", 559.20, 141.75], ["Metal4", 609.60, 141.75],
  ["Metal4", 55.20, 179.55], ["Metal4", 105.60, 179.55], ["Metal4", 156.00, 179.55], ["Metal4", 206.40, 179.55], ["Metal4", 256.80, 179.55], ["Metal4", 307.20, 179.55],
  ["Metal4", 357.60, 179.55], ["Metal4", 408.00, 179.55], ["Metal4", 458.40, 179.55], ["Metal4", 508.80, 179.55], ["Metal4", 559.20, 179.55], ["Metal4", 609.60, 179.55],
  ["Metal4", 55.20, 217.35], ["Metal4", 105.60, 217.35], ["Metal4", 156.00, 217.35], ["Metal4", 206.40, 217.35], ["Metal4", 256.80, 217.35], ["Metal4", 307.20, 217.35],
  ["Metal4", 357.60, 217.35], ["Metal4", 408.00, 217.35], ["Metal4", 458.40, 217.35], ["Metal4", 508.80, 217.35], ["Metal4", 559.20, 217.35], ["Metal4", 609.60, 217.35],
  ["Metal4", 55.20, 255.15], ["Metal4", 105.60, 255.15], ["Metal4", 156.00, 255.15], ["Metal4", 206.40, 255.15], ["Metal4", 256.80, 255.15], ["Metal4", 307.20, 255.15],
  ["Metal4", 357.60, 255.15], ["Metal4", 408.00, 255.15], ["Metal4", 458.40, 255.15], ["Metal4", 508.80, 255.15], ["Metal4", 559.20, 255.15], ["Metal4", 609.60, 255.15],
  ["Metal4", 55.20, 292.95], ["Metal4", 105.60, 292.95], ["Metal4", 156.00, 292.95], ["Metal4", 206.40, 292.95], ["Metal4", 256.80, 292.95], ["Metal4", 307.20, 292.95],
  ["Metal4", 357.60, 292.95], ["Metal4", 408.00, 292.95], ["Metal4", 458.40, 292.95], ["Metal4", 508.80, 292.95], ["Metal4", 559.20, 292.95], ["Metal4", 609.60, 292.95],
  ["Metal4", 55.20, 330.75], ["Metal4", 105.60, 330.75], ["Metal4", 156.00, 330.75], ["Metal4", 206.40, 330.75], ["Metal4", 256.80, 330.75], ["Metal4", 307.20, 330.75],
  ["Metal4", 357.60, 330.75], ["Metal4", 408.00, 330.75], ["Metal4", 458.40, 330.75], ["Metal4", 508.80, 330.75], ["Metal4", 559.20, 330.75], ["Metal4", 609.60, 330.75],
  ["Metal4", 55.20, 368.55], ["Metal4", 105.60, 368.55], ["Metal4", 156.00, 368.55], ["Metal4", 206.40, 368.55], ["Metal4", 256.80, 368.55], ["Metal4", 307.20, 368.55],
  ["Metal4", 357.60, 368.55], ["Metal4", 408.00, 368.55], ["Metal4", 458.40, 368.55], ["Metal4", 508.80, 368.55], ["Metal4", 559.20, 368.55], ["Metal4", 609.60, 368.55],
  ["Metal4", 55.20, 406.35], ["Metal4", 105.60, 406.35], ["Metal4", 156.00, 406.35], ["Metal4", 206.40, 406.35], ["Metal4", 256.80, 406.35], ["Metal4", 307.20, 406.35],
  ["Metal4", 357.60, 406.35], ["Metal4", 408.00, 406.35], ["Metal4", 458.40, 406.35], ["Metal4", 508.80, 406.35], ["Metal4", 559.20, 406.35], ["Metal4", 609.60, 406.35],
  ["Metal4", 55.20, 444.15], ["Metal4", 105.60, 444.15], ["Metal4", 156.00, 444.15], ["Metal4", 206.40, 444.15], ["Metal4", 256.80, 444.15], ["Metal4", 307.20, 444.15],
  ["Metal4", 357.60, 444.15], ["Metal4", 408.00, 444.15], ["Metal4", 458.40, 444.15], ["Metal4", 508.80, 444.15], ["Metal4", 559.20, 444.15], ["Metal4", 609.60, 444.15],
  ["Metal4", 55.20, 481.95], ["Metal4", 105.60, 481.95], ["Metal4", 156.00, 481.95], ["Metal4", 206.40, 481.95], ["Metal4", 256.80, 481.95], ["Metal4", 307.20, 481.95],
  ["Metal4", 357.60, 481.95], ["Metal4", 408.00, 481.95], ["Metal4", 458.40, 481.95], ["Metal4", 508.80, 481.95], ["Metal4", 559.20, 481.95], ["Metal4", 609.60, 481.95],
  ["Metal4", 55.20, 519.75], ["Metal4", 105.60, 519.75], ["Metal4", 156.00, 519.75], ["Metal4", 206.40, 519.75], ["Metal4", 256.80, 519.75], ["Metal4", 307.20, 519.75],
  ["Metal4", 357.60, 519.75], ["Metal4", 408.00, 519.75], ["Metal4", 458.40, 519.75], ["Metal4", 508.80, 519.75], ["Metal4", 559.20, 519.75], ["Metal4", 609.60, 519.75],
  ["Metal4", 55.20, 557.55], ["Metal4", 105.60, 557.55], ["Metal4", 156.00, 557.55], ["Metal4", 206.40, 557.55], ["Metal4", 256.80, 557.55], ["Metal4", 307.20, 557.55],
  ["Metal4", 357.60, 557.55], ["Metal4", 408.00, 557.55], ["Metal4", 458.40, 557.55], ["Metal4", 508.80, 557.55], ["Metal4", 559.20, 557.55], ["Metal4", 609.60, 557.55],
  ["Metal4", 55.20, 595.35], ["Metal4", 105.60, 595.35], ["Metal4", 156.00, 595.35], ["Metal4", 206.40, 595.35], ["Metal4", 256.80, 595.35], ["Metal4", 307.20, 595.35],
  ["Metal4", 357.60, 595.35], ["Metal4", 408.00, 595.35], ["Metal4", 458.40, 595.35], ["Metal4", 508.80, 595.35], ["Metal4", 559.20, 595.35], ["Metal4", 609.60, 595.35],
  ["Metal4", 55.20, 633.15], ["Metal4", 105.60, 633.15], ["Metal4", 156.00, 633.15], ["Metal4", 206.40, 633.15], ["Metal4", 256.80, 633.15], ["Metal4", 307.20, 633.15],
  ["Metal4", 357.60, 633.15], ["Metal4", 408.00, 633.15], ["Metal4", 458.40, 633.15], ["Metal4", 508.80, 633.15], ["Metal4", 559.20, 633.15], ["Metal4", 609.60, 633.15],
  ["Metal4", 55.20, 670.95], ["Metal4", 105.60, 670.95], ["Metal4", 156.00, 670.95], ["Metal4", 206.40, 670.95], ["Metal4", 256.80, 670.95], ["Metal4", 307.20, 670.95],
  ["Metal4", 357.60, 670.95], ["Metal4", 408.00, 670.95], ["Metal4", 458.40, 670.95], ["Metal4", 508.80, 670.95], ["Metal4", 559.20, 670.95], ["Metal4", 609.60, 670.95],
  ["Metal4", 55.20, 708.75], ["Metal4", 105.60, 708.75], ["Metal4", 156.00, 708.75], ["Metal4", 206.40, 708.75], ["Metal4", 256.80, 708.75], ["Metal4", 307.20, 708.75],
  ["Metal4", 357.60, 708.75], ["Metal4", 408.00, 708.75], ["Metal4", 458.40, 708.75], ["Metal4", 508.80, 708.75], ["Metal4", 559.20, 708.75], ["Metal4", 609.60, 708.75],
  ["Metal4", 55.20, 746.55], ["Metal4", 105.60, 746.55], ["Metal4", 156.00, 746.55], ["Metal4", 206.40, 746.55], ["Metal4", 256.80, 746.55], ["Metal4", 307.20, 746.55],
  ["Metal4", 357.60, 746.55], ["Metal4", 408.00, 746.55], ["Metal4", 458.40, 746.55], ["Metal4", 508.80, 746.55], ["Metal4", 559.20, 746.55], ["Metal4", 609.60, 746.55],
  ["Metal4", 55.20, 784.35], ["Metal4", 105.60, 784.35], ["Metal4", 156.00, 784.35], ["Metal4", 206.40, 784.35], ["Metal4", 256.80, 784.35], ["Metal4", 307.20, 784.35],
  ["Metal4", 357.60, 784.35], ["Metal4", 408.00, 784.35], ["Metal4", 458.40, 784.35], ["Metal4", 508.80, 784.35], ["Metal4", 559.20, 784.35], ["Metal4", 609.60, 784.35],
  ["Metal4", 55.20, 822.15], ["Metal4", 105.60, 822.15], ["Metal4", 156.00, 822.15], ["Metal4", 206.40, 822.15], ["Metal4", 256.80, 822.15], ["Metal4", 307.20, 822.15],
  ["Metal4", 357.60, 822.15], ["Metal4", 408.00, 822.15], ["Metal4", 458.40, 822.15], ["Metal4", 508.80, 822.15], ["Metal4", 559.20, 822.15], ["Metal4", 609.60, 822.15],
  ["Metal4", 55.20, 859.95], ["Metal4", 105.60, 859.95], ["Metal4", 156.00, 859.95], ["Metal4", 206.40, 859.95], ["Metal4", 256.80, 859.95], ["Metal4", 307.20, 859.95],
  ["Metal4", 357.60, 859.95], ["Metal4", 408.00, 859.95], ["Metal4", 458.40, 859.95], ["Metal4", 508.80, 859.95], ["Metal4", 559.20, 859.95], ["Metal4", 609.60, 859.95],
  ["Metal4", 55.20, 897.75], ["Metal4", 105.60, 897.75], ["Metal4", 156.00, 897.75], ["Metal4", 206.40, 897.75], ["Metal4", 256.80, 897.75], ["Metal4", 307.20, 897.75],
  ["Metal4", 357.60, 897.75], ["Metal4", 408.00, 897.75], ["Metal4", 458.40, 897.75], ["Metal4", 508.80, 897.75], ["Metal4", 559.20, 897.75], ["Metal4", 609.60, 897.75],
]
sources.VSS = [
  ["Metal4", 30.00, 9.45], ["Metal4", 80.40, 9.45], ["Metal4", 130.80, 9.45], ["Metal4", 181.20, 9.45], ["Metal4", 231.60, 9.45], ["Metal4", 282.00, 9.45],
  ["Metal4", 332.40, 9.45], ["Metal4", 382.80, 9.45], ["Metal4", 433.20, 9.45], ["Metal4", 483.60, 9.45], ["Metal4", 534.00, 9.45], ["Metal4", 584.40, 9.45],
  ["Metal4", 634.80, 9.45], ["Metal4", 30.00, 47.25], ["Metal4", 80.40, 47.25], ["Metal4", 130.80, 47.25], ["Metal4", 181.20, 47.25], ["Metal4", 231.60, 47.25],
  ["Metal4", 282.00, 47.25], ["Metal4", 332.40, 47.25], ["Metal4", 382.80, 47.25], ["Metal4", 433.20, 47.25], ["Metal4", 483.60, 47.25], ["Metal4", 534.00, 47.25],
  ["Metal4", 584.40, 47.25], ["Metal4", 634.80, 47.25], ["Metal4", 30.00, 85.05], ["Metal4", 80.40, 85.05], ["Metal4", 130.80, 85.05], ["Metal4", 181.20, 85.05],
  ["Metal4", 231.60, 85.05], ["Metal4", 282.00, 85.05], ["Metal4", 332.40, 85.05], ["Metal4", 382.80, 85.05], ["Metal4", 433.20, 85.05], ["Metal4", 483.60, 85.05],
  ["Metal4", 534.00, 85.05], ["Metal4", 584.40, 85.05], ["Metal4", 634.80, 85.05], ["Metal4", 30.00, 122.85], ["Metal4", 80.40, 122.85], ["Metal4", 130.80, 122.85],
  ["Metal4", 181.20, 122.85], ["Metal4", 231.60, 122.85], ["Metal4", 282.00, 122.85], ["Metal4", 332.40, 122.85], ["Metal4", 382.80, 122.85], ["Metal4", 433.20, 122.85],
  ["Metal4", 483.60, 122.85], ["Metal4", 534.00, 122.85], ["Metal4", 584.40, 122.85], ["Metal4", 634.80, 122.85], ["Metal4", 30.00, 160.65], ["Metal4", 80.40, 160.65],
  ["Metal4", 130.80, 160.65], ["Metal4", 181.20, 160.65], ["Metal4", 231.60, 160.65], ["Metal4", 282.00, 160.65], ["Metal4", 332.40, 160.65], ["Metal4", 382.80, 160.65],
  ["Metal4", 433.20, 160.65], ["Metal4", 483.60, 160.65], ["Metal4", 534.00, 160.65], ["Metal4", 584.40, 160.65], ["Metal4", 634.80, 160.65], ["Metal4", 30.00, 198.45],
  ["Metal4", 80.40, 198.45], ["Metal4", 130.80, 198.45], ["Metal4", 181.20, 198.45], ["Metal4", 231.60, 198.45], ["Metal4", 282.00, 198.45], ["Metal4", 332.40, 198.45],
  ["Metal4", 382.80, 198.45], ["Metal4", 433.20, 198.45], ["Metal4", 483.60, 198.45], ["Metal4", 534.00, 198.45], ["Metal4", 584.40, 198.45], ["Metal4", 634.80, 198.45],
  ["Metal4", 30.00, 236.25], ["Metal4", 80.40, 236.25], ["Metal4", 130.80, 236.25], ["Metal4", 181.20, 236.25], ["Metal4", 231.60, 236.25], ["Metal4", 282.00, 236.25],
  ["Metal4", 332.40, 236.25], ["Metal4", 382.80, 236.25], ["Metal4", 433.20, 236.25], ["Metal4", 483.60, 236.25], ["Metal4", 534.00, 236.25], ["Metal4", 584.40, 236.25],
  ["Metal4", 634.80, 236.25], ["Metal4", 30.00, 274.05], ["Metal4", 80.40, 274.05], ["Metal4", 130.80, 274.05], ["Metal4", 181.20, 274.05], ["Metal4", 231.60, 274.05],
  ["Metal4", 282.00, 274.05], ["Metal4", 332.40, 274.05], ["Metal4", 382.80, 274.05], ["Metal4", 433.20, 274.05], ["Metal4", 483.60, 274.05], ["Metal4", 534.00, 274.05],
  ["Metal4", 584.40, 274.05], ["Metal4", 634.80, 274.05], ["Metal4", 30.00, 311.85], ["Metal4", 80.40, 311.85], ["Metal4", 130.80, 311.85], ["Metal4", 181.20, 311.85],
  ["Metal4", 231.60, 311.85], ["Metal4", 282.00, 311.85], ["Metal4", 332.40, 311.85], ["Metal4", 382.80, 311.85], ["Metal4", 433.20, 311.85], ["Metal4", 483.60, 311.85],
  ["Metal4", 534.00, 311.85], ["Metal4", 584.40, 311.85], ["Metal4", 634.80, 311.85], ["Metal4", 30.00, 349.65], ["Metal4", 80.40, 349.65], ["Metal4", 130.80, 349.65],
  ["Metal4", 181.20, 349.65], ["Metal4", 231.60, 349.65], ["Metal4", 282.00, 349.65], ["Metal4", 332.40, 349.65], ["Metal4", 382.80, 349.65], ["Metal4", 433.20, 349.65],
  ["Metal4", 483.60, 349.65], ["Metal4", 534.00, 349.65], ["Metal4", 584.40, 349.65], ["Metal4", 634.80, 349.65], ["Metal4", 30.00, 387.45], ["Metal4", 80.40, 387.45],
  ["Metal4", 130.80, 387.45], ["Metal4", 181.20, 387.45], ["Metal4", 231.60, 387.45], ["Metal4", 282.00, 387.45], ["Metal4", 332.40, 387.45], ["Metal4", 382.80, 387.45],
  ["Metal4", 433.20, 387.45], ["Metal4", 483.60, 387.45], ["Metal4", 534.00, 387.45], ["Metal4", 584.40, 387.45], ["Metal4", 634.80, 387.45], ["Metal4", 30.00, 425.25],
  ["Metal4", 80.40, 425.25], ["Metal4", 130.80, 425.25], ["Metal4", 181.20, 425.25], ["Metal4", 231.60, 425.25], ["Metal4", 282.00, 425.25], ["Metal4", 332.40, 425.25],
  ["Metal4", 382.80, 425.25], ["Metal4", 433.20, 425.25], ["Metal4", 483.60, 425.25], ["Metal4", 534.00, 425.25], ["Metal4", 584.40, 425.25], ["Metal4", 634.80, 425.25],
  ["Metal4", 30.00, 463.05], ["Metal4", 80.40, 463.05], ["Metal4", 130.80, 463.05], ["Metal4", 181.20, 463.05], ["Metal4", 231.60, 463.05], ["Metal4", 282.00, 463.05],
  ["Metal4", 332.40, 463.05], ["Metal4", 382.80, 463.05], ["Metal4", 433.20, 463.05], ["Metal4", 483.60, 463.05], ["Metal4", 534.00, 463.05], ["Metal4", 584.40, 463.05],
  ["Metal4", 634.80, 463.05], ["Metal4", 30.00, 500.85], ["Metal4", 80.40, 500.85], ["Metal4", 130.80, 500.85], ["Metal4", 181.20, 500.85], ["Metal4", 231.60, 500.85],
  ["Metal4", 282.00, 500.85], ["Metal4", 332.40, 500.85], ["Metal4", 382.80, 500.85], ["Metal4", 433.20, 500.85], ["Metal4", 483.60, 500.85], ["Metal4", 534.00, 500.85],
  ["Metal4", 584.40, 500.85], ["Metal4", 634.80, 500.85], ["Metal4", 30.00, 538.65], ["Metal4", 80.40, 538.65], ["Metal4", 130.80, 538.65], ["Metal4", 181.20, 538.65],
  ["Metal4", 231.60, 538.65], ["Metal4", 282.00, 538.65], ["Metal4", 332.40, 538.65], ["Metal4", 382.80, 538.65], ["Metal4", 433.20, 538.65], ["Metal4", 483.60, 538.65],
  ["Metal4", 534.00, 538.65], ["Metal4", 584.40, 538.65], ["Metal4", 634.80, 538.65], ["Metal4", 30.00, 576.45], ["Metal4", 80.40, 576.45], ["Metal4", 130.80, 576.45],
  ["Metal4", 181.20, 576.45], ["Metal4", 231.60, 576.45], ["Metal4", 282.00, 576.45], ["Metal4", 332.40, 576.45], ["Metal4", 382.80, 576.45], ["Metal4", 433.20, 576.45],
  ["Metal4", 483.60, 576.45], ["Metal4", 534.00, 576.45], ["Metal4", 584.40, 576.45], ["Metal4", 634.80, 576.45], ["Metal4", 30.00, 614.25], ["Metal4", 80.40, 614.25],
  ["Metal4", 130.80, 614.25], ["Metal4", 181.20, 614.25], ["Metal4", 231.60, 614.25], ["Metal4", 282.00, 614.25], ["Metal4", 332.40, 614.25], ["Metal4", 382.80, 614.25],
  ["Metal4", 433.20, 614.25], ["Metal4", 483.60, 614.25], ["Metal4", 534.00, 614.25], ["Metal4", 584.40, 614.25], ["Metal4", 634.80, 614.25], ["Metal4", 30.00, 652.05],
  ["Metal4", 80.40, 652.05], ["Metal4", 130.80, 652.05], ["Metal4", 181.20, 652.05], ["Metal4", 231.60, 652.05], ["Metal4", 282.00, 652.05], ["Metal4", 332.40, 652.05],
  ["Metal4", 382.80, 652.05], ["Metal4", 433.20, 652.05], ["Metal4", 483.60, 652.05], ["Metal4", 534.00, 652.05], ["Metal4", 584.40, 652.05], ["Metal4", 634.80, 652.05],
  ["Metal4", 30.00, 689.85], ["Metal4", 80.40, 689.85], ["Metal4", 130.80, 689.85], ["Metal4", 181.20, 689.85], ["Metal4", 231.60, 689.85], ["Metal4", 282.00, 689.85],
  ["Metal4", 332.40, 689.85], ["Metal4", 382.80, 689.85], ["Metal4", 433.20, 689.85], ["Metal4", 483.60, 689.85], ["Metal4", 534.00, 689.85], ["Metal4", 584.40, 689.85],
  ["Metal4", 634.80, 689.85], ["Metal4", 30.00, 727.65], ["Metal4", 80.40, 727.65], ["Metal4", 130.80, 727.65], ["Metal4", 181.20, 727.65], ["Metal4", 231.60, 727.65],
  ["Metal4", 282.00, 727.65], ["Metal4", 332.40, 727.65], ["Metal4", 382.80, 727.65], ["Metal4", 433.20, 727.65], ["Metal4", 483.60, 727.65], ["Metal4", 534.00, 727.65],
  ["Metal4", 584.40, 727.65], ["Metal4", 634.80, 727.65], ["Metal4", 30.00, 765.45], ["Metal4", 80.40, 765.45], ["Metal4", 130.80, 765.45], ["Metal4", 181.20, 765.45],
  ["Metal4", 231.60, 765.45], ["Metal4", 282.00, 765.45], ["Metal4", 332.40, 765.45], ["Metal4", 382.80, 765.45], ["Metal4", 433.20, 765.45], ["Metal4", 483.60, 765.45],
  ["Metal4", 534.00, 765.45], ["Metal4", 584.40, 765.45], ["Metal4", 634.80, 765.45], ["Metal4", 30.00, 803.25], ["Metal4", 80.40, 803.25], ["Metal4", 130.80, 803.25],
  ["Metal4", 181.20, 803.25], ["Metal4", 231.60, 803.25], ["Metal4", 282.00, 803.25], ["Metal4", 332.40, 803.25], ["Metal4", 382.80, 803.25], ["Metal4", 433.20, 803.25],
  ["Metal4", 483.60, 803.25], ["Metal4", 534.00, 803.25], ["Metal4", 584.40, 803.25], ["Metal4", 634.80, 803.25], ["Metal4", 30.00, 841.05], ["Metal4", 80.40, 841.05],
  ["Metal4", 130.80, 841.05], ["Metal4", 181.20, 841.05], ["Metal4", 231.60, 841.05], ["Metal4", 282.00, 841.05], ["Metal4", 332.40, 841.05], ["Metal4", 382.80, 841.05],
  ["Metal4", 433.20, 841.05], ["Metal4", 483.60, 841.05], ["Metal4", 534.00, 841.05], ["Metal4", 584.40, 841.05], ["Metal4", 634.80, 841.05], ["Metal4", 30.00, 878.85],
  ["Metal4", 80.40, 878.85], ["Metal4", 130.80, 878.85], ["Metal4", 181.20, 878.85], ["Metal4", 231.60, 878.85], ["Metal4", 282.00, 878.85], ["Metal4", 332.40, 878.85],
  ["Metal4", 382.80, 878.85], ["Metal4", 433.20, 878.85], ["Metal4", 483.60, 878.85], ["Metal4", 534.00, 878.85], ["Metal4", 584.40, 878.85], ["Metal4", 634.80, 878.85],
  ["Metal4", 30.00, 916.65], ["Metal4", 80.40, 916.65], ["Metal4", 130.80, 916.65], ["Metal4", 181.20, 916.65], ["Metal4", 231.60, 916.65], ["Metal4", 282.00, 916.65],
  ["Metal4", 332.40, 916.65], ["Metal4", 382.80, 916.65], ["Metal4", 433.20, 916.65], ["Metal4", 483.60, 916.65], ["Metal4", 534.00, 916.65], ["Metal4", 584.40, 916.65],
  ["Metal4", 634.80, 916.65],
]

# Memories of the top, which the testbench simulates around the tile
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
