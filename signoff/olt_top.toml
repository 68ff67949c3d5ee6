# Hollandite-OLT top level
include = "signoff/olt_top.limits.toml"
design = "designs/olt_top.json"
patience = 4

[files]
synth = "build/olt_top/synth/olt_top.v"
def = "build/olt_top/final/olt_top.def"
gds = "build/olt_top/final/olt_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/olt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olt_top.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened tracking tile
[[macro]]
name = "olt_tile"
lef = "build/olt_tile/views/olt_tile.lef"
gds = "build/olt_tile/final/olt_tile.gds"
lib = { slow = "build/olt_tile/views/olt_tile_slow.lib", fast = "build/olt_tile/views/olt_tile_fast.lib", typical = "build/olt_tile/views/olt_tile_typ.lib" }

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the layout flow after a first global placement"
