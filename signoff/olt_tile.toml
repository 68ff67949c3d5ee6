# Hollandite-OLT tracking tile
include = "signoff/olt_tile.limits.toml"
design = "designs/olt_tile.json"
patience = 2

[files]
synth = "build/olt_tile/synth/olt_tile.v"
def = "build/olt_tile/final/olt_tile.def"
gds = "build/olt_tile/final/olt_tile.gds"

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
stage = "layout"
reason = "the chains are stitched by the layout flow after a first global placement"

# Memories of the top, which the testbench simulates around the tile
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
