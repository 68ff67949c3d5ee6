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
report = "build/olt_tile/signoff/report.json"
lib = { slow = "build/olt_tile/views/olt_tile_slow.lib", fast = "build/olt_tile/views/olt_tile_fast.lib", typical = "build/olt_tile/views/olt_tile_typ.lib" }

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Clock-domain crossings between the register port and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_bridge.ack_level", "u_reg_bridge.busy_level"]
reason = "handshake levels, each into a three-stage synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.port_alive", "u_reg_bridge.core_alive"]
reason = "reset states, each into a two-stage synchronizer that qualifies the other domain's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "request words, held from before the request level rises until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read word, held from before the acknowledge level rises until the next request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage"]
modes = ["func"]
reason = "register port reset, asserted asynchronously and released through its two-stage synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the layout flow after a first global placement"

# Power from the workload of the testbench. The chip feeds the top's
# TopMetal2 stripes at both ends, from its supply ring along the east edge
# and along the west edge or the notch, so each net takes its current 3 um
# inside the ends of its stripes.
[power]
workload = "test=workload"
# each tile's own power in the same workload, from the tile's sign-off figures
macro_mw.olt_tile = 6.84
sources.VDD = [
  ["TopMetal2", 1296.20, 60.48], ["TopMetal2", 3220.20, 60.48], ["TopMetal2", 1296.20, 136.08], ["TopMetal2", 3220.20, 136.08], ["TopMetal2", 1296.20, 211.68], ["TopMetal2", 3220.20, 211.68],
  ["TopMetal2", 1296.20, 287.28], ["TopMetal2", 3220.20, 287.28], ["TopMetal2", 1296.20, 362.88], ["TopMetal2", 3220.20, 362.88], ["TopMetal2", 1296.20, 438.48], ["TopMetal2", 3220.20, 438.48],
  ["TopMetal2", 1296.20, 514.08], ["TopMetal2", 3220.20, 514.08], ["TopMetal2", 1296.20, 589.68], ["TopMetal2", 3220.20, 589.68], ["TopMetal2", 1296.20, 665.28], ["TopMetal2", 3220.20, 665.28],
  ["TopMetal2", 1296.20, 740.88], ["TopMetal2", 3220.20, 740.88], ["TopMetal2", 1296.20, 816.48], ["TopMetal2", 3220.20, 816.48], ["TopMetal2", 1296.20, 892.08], ["TopMetal2", 3220.20, 892.08],
  ["TopMetal2", 1296.20, 967.68], ["TopMetal2", 3220.20, 967.68], ["TopMetal2", 1296.20, 1043.28], ["TopMetal2", 3220.20, 1043.28], ["TopMetal2", 7.80, 1118.88], ["TopMetal2", 3220.20, 1118.88],
  ["TopMetal2", 7.80, 1194.48], ["TopMetal2", 3220.20, 1194.48], ["TopMetal2", 7.80, 1270.08], ["TopMetal2", 3220.20, 1270.08], ["TopMetal2", 7.80, 1345.68], ["TopMetal2", 3220.20, 1345.68],
  ["TopMetal2", 7.80, 1421.28], ["TopMetal2", 3220.20, 1421.28], ["TopMetal2", 7.80, 1496.88], ["TopMetal2", 3220.20, 1496.88], ["TopMetal2", 7.80, 1572.48], ["TopMetal2", 3220.20, 1572.48],
  ["TopMetal2", 7.80, 1648.08], ["TopMetal2", 3220.20, 1648.08], ["TopMetal2", 7.80, 1723.68], ["TopMetal2", 3220.20, 1723.68], ["TopMetal2", 7.80, 1799.28], ["TopMetal2", 3220.20, 1799.28],
  ["TopMetal2", 7.80, 1874.88], ["TopMetal2", 3220.20, 1874.88], ["TopMetal2", 7.80, 1950.48], ["TopMetal2", 3220.20, 1950.48], ["TopMetal2", 7.80, 2026.08], ["TopMetal2", 3220.20, 2026.08],
  ["TopMetal2", 7.80, 2101.68], ["TopMetal2", 3220.20, 2101.68], ["TopMetal2", 7.80, 2177.28], ["TopMetal2", 3220.20, 2177.28], ["TopMetal2", 7.80, 2252.88], ["TopMetal2", 3220.20, 2252.88],
]
sources.VSS = [
  ["TopMetal2", 1296.20, 22.68], ["TopMetal2", 3220.20, 22.68], ["TopMetal2", 1296.20, 98.28], ["TopMetal2", 3220.20, 98.28], ["TopMetal2", 1296.20, 173.88], ["TopMetal2", 3220.20, 173.88],
  ["TopMetal2", 1296.20, 249.48], ["TopMetal2", 3220.20, 249.48], ["TopMetal2", 1296.20, 325.08], ["TopMetal2", 3220.20, 325.08], ["TopMetal2", 1296.20, 400.68], ["TopMetal2", 3220.20, 400.68],
  ["TopMetal2", 1296.20, 476.28], ["TopMetal2", 3220.20, 476.28], ["TopMetal2", 1296.20, 551.88], ["TopMetal2", 3220.20, 551.88], ["TopMetal2", 1296.20, 627.48], ["TopMetal2", 3220.20, 627.48],
  ["TopMetal2", 1296.20, 703.08], ["TopMetal2", 3220.20, 703.08], ["TopMetal2", 1296.20, 778.68], ["TopMetal2", 3220.20, 778.68], ["TopMetal2", 1296.20, 854.28], ["TopMetal2", 3220.20, 854.28],
  ["TopMetal2", 1296.20, 929.88], ["TopMetal2", 3220.20, 929.88], ["TopMetal2", 1296.20, 1005.48], ["TopMetal2", 3220.20, 1005.48], ["TopMetal2", 7.80, 1081.08], ["TopMetal2", 3220.20, 1081.08],
  ["TopMetal2", 7.80, 1156.68], ["TopMetal2", 3220.20, 1156.68], ["TopMetal2", 7.80, 1232.28], ["TopMetal2", 3220.20, 1232.28], ["TopMetal2", 7.80, 1307.88], ["TopMetal2", 3220.20, 1307.88],
  ["TopMetal2", 7.80, 1383.48], ["TopMetal2", 3220.20, 1383.48], ["TopMetal2", 7.80, 1459.08], ["TopMetal2", 3220.20, 1459.08], ["TopMetal2", 7.80, 1534.68], ["TopMetal2", 3220.20, 1534.68],
  ["TopMetal2", 7.80, 1610.28], ["TopMetal2", 3220.20, 1610.28], ["TopMetal2", 7.80, 1685.88], ["TopMetal2", 3220.20, 1685.88], ["TopMetal2", 7.80, 1761.48], ["TopMetal2", 3220.20, 1761.48],
  ["TopMetal2", 7.80, 1837.08], ["TopMetal2", 3220.20, 1837.08], ["TopMetal2", 7.80, 1912.68], ["TopMetal2", 3220.20, 1912.68], ["TopMetal2", 7.80, 1988.28], ["TopMetal2", 3220.20, 1988.28],
  ["TopMetal2", 7.80, 2063.88], ["TopMetal2", 3220.20, 2063.88], ["TopMetal2", 7.80, 2139.48], ["TopMetal2", 3220.20, 2139.48], ["TopMetal2", 7.80, 2215.08], ["TopMetal2", 3220.20, 2215.08],
  ["TopMetal2", 7.80, 2290.68], ["TopMetal2", 3220.20, 2290.68],
]

# Decks at the top's size, over 10,000 cells
[decks]
extra_rules = false
