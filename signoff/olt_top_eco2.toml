# Hollandite-OLT top level, second ECO
include = ["signoff/olt_top_eco2.limits.toml", "signoff/olt_top.decks_$decks.toml"]
design = "designs/olt_top_eco2.json"
patience = 4

# The kit's extra DRC rules take over an hour at this size, so make signoff
# leaves them out, as the command allows above 10,000 cells, and a release
# run takes them with -D decks=release
[vars]
decks = "quick"

[files]
# The ECO's netlist: the routed release 1.3 database with the changed
# registers' cones copied in from the patched RTL's synthesis and the cells
# that drive nothing swept, before placement and repair
synth = "build/olt_top_eco2/eco_1_patch.v"
def = "build/olt_top_eco2/final/olt_top.def"
gds = "build/olt_top_eco2/final/olt_top.gds"

# The ECO against the routed release 1.3 top, with release 1.3's five tiles.
# Only new cells are placed, no flop is added or moved, and the clock tree,
# pins and outline stay.
[frozen]
start = "build/olt_top_eco1/final/olt_top.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the patch's cones take over these cells' loads, and the model memories' input registers leave the reset tree, so the sweep removes them"
# Cells that the patch removes, written by scripts/eco_frozen.py
except = [
  "_10399_", "_10400_", "_10401_", "_10440_", "_10441_", "_10442_",
  "_10443_", "_10444_", "_10445_", "_10446_", "_10447_", "_10449_",
  "_10450_", "_10451_", "_10452_", "_10453_", "_10454_", "_10455_",
  "_10456_", "_10457_", "_10458_", "_10459_", "_10462_", "_10463_",
  "_10464_", "_10465_", "_10466_", "_10467_", "_10468_", "_10469_",
  "_10470_", "_10471_", "_10472_", "_10473_", "_10476_", "_10477_",
  "_10478_", "_10479_", "_10480_", "_10481_", "_10482_", "_10483_",
  "_10484_", "_10485_", "_10486_", "_10489_", "_10490_", "_10491_",
  "_10492_", "_10493_", "_10494_", "_10495_", "_10496_", "_10497_",
  "_10498_", "_10499_", "_10970_", "_11704_", "_11705_", "_11706_",
  "_11707_", "_17554_", "_17557_", "_17558_", "core_reset_tree_1_20",
]
# End of the removed cells

# The ECO's own targets, from the patch's size: 102 logic cells copied from
# the patched netlist and a tie cell for each of the 41 registers that lose
# their reset, up to 100 fanout and hold buffers where the patch adds loads,
# at most the patch's size removed, no start cell moved, and the nets whose
# pins change with the neighbours that the router takes up again
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 143

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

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

# Hardened tracking tile of release 1.3
[[macro]]
name = "olt_tile"
lef = "build/olt_tile_eco1/views/olt_tile.lef"
gds = "build/olt_tile_eco1/final/olt_tile.gds"
report = "build/olt_tile_eco2/signoff/report.json"
lib = { slow = "build/olt_tile_eco1/views/olt_tile_slow.lib", fast = "build/olt_tile_eco1/views/olt_tile_fast.lib", typical = "build/olt_tile_eco1/views/olt_tile_typ.lib" }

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
stage = "synthesis"
reason = "the chains were stitched by release 1.2's layout flow, and the ECO's netlist keeps them"

# Power from the workload of the testbench, over the steady window of the
# tile's configuration. The chip feeds the top's TopMetal2 stripes at both
# ends, from its supply ring along the east edge and along the west edge or
# the notch, so each net takes its current 3 um inside the ends of its
# stripes. The lists are written by
# scripts/power_sources.py from the top's grid (make power-sources).
[power]
workload = "test=workload"
# The tiles count with their own sign-off figure, over the same window
from_ns = 125635.922
to_ns = 184243.174
sources.VDD = [
  ["TopMetal2", 1129.16, 60.48], ["TopMetal2", 2802.60, 60.48], ["TopMetal2", 1129.16, 136.08], ["TopMetal2", 2802.60, 136.08], ["TopMetal2", 1129.16, 211.68], ["TopMetal2", 2802.60, 211.68],
  ["TopMetal2", 1129.16, 287.28], ["TopMetal2", 2802.60, 287.28], ["TopMetal2", 1129.16, 362.88], ["TopMetal2", 2802.60, 362.88], ["TopMetal2", 1129.16, 438.48], ["TopMetal2", 2802.60, 438.48],
  ["TopMetal2", 1129.16, 514.08], ["TopMetal2", 2802.60, 514.08], ["TopMetal2", 1129.16, 589.68], ["TopMetal2", 2802.60, 589.68], ["TopMetal2", 1129.16, 665.28], ["TopMetal2", 2802.60, 665.28],
  ["TopMetal2", 1129.16, 740.88], ["TopMetal2", 2802.60, 740.88], ["TopMetal2", 1129.16, 816.48], ["TopMetal2", 2802.60, 816.48], ["TopMetal2", 1129.16, 892.08], ["TopMetal2", 2802.60, 892.08],
  ["TopMetal2", 7.80, 967.68], ["TopMetal2", 2802.60, 967.68], ["TopMetal2", 7.80, 1043.28], ["TopMetal2", 2802.60, 1043.28], ["TopMetal2", 7.80, 1118.88], ["TopMetal2", 2802.60, 1118.88],
  ["TopMetal2", 7.80, 1194.48], ["TopMetal2", 2802.60, 1194.48], ["TopMetal2", 7.80, 1270.08], ["TopMetal2", 2802.60, 1270.08], ["TopMetal2", 7.80, 1345.68], ["TopMetal2", 2802.60, 1345.68],
  ["TopMetal2", 7.80, 1421.28], ["TopMetal2", 2802.60, 1421.28], ["TopMetal2", 7.80, 1496.88], ["TopMetal2", 2802.60, 1496.88], ["TopMetal2", 7.80, 1572.48], ["TopMetal2", 2802.60, 1572.48],
  ["TopMetal2", 7.80, 1648.08], ["TopMetal2", 2802.60, 1648.08], ["TopMetal2", 7.80, 1723.68], ["TopMetal2", 2802.60, 1723.68], ["TopMetal2", 7.80, 1799.28], ["TopMetal2", 2802.60, 1799.28],
  ["TopMetal2", 7.80, 1874.88], ["TopMetal2", 2802.60, 1874.88], ["TopMetal2", 7.80, 1950.48], ["TopMetal2", 2802.60, 1950.48],
]
sources.VSS = [
  ["TopMetal2", 1129.16, 22.68], ["TopMetal2", 2802.60, 22.68], ["TopMetal2", 1129.16, 98.28], ["TopMetal2", 2802.60, 98.28], ["TopMetal2", 1129.16, 173.88], ["TopMetal2", 2802.60, 173.88],
  ["TopMetal2", 1129.16, 249.48], ["TopMetal2", 2802.60, 249.48], ["TopMetal2", 1129.16, 325.08], ["TopMetal2", 2802.60, 325.08], ["TopMetal2", 1129.16, 400.68], ["TopMetal2", 2802.60, 400.68],
  ["TopMetal2", 1129.16, 476.28], ["TopMetal2", 2802.60, 476.28], ["TopMetal2", 1129.16, 551.88], ["TopMetal2", 2802.60, 551.88], ["TopMetal2", 1129.16, 627.48], ["TopMetal2", 2802.60, 627.48],
  ["TopMetal2", 1129.16, 703.08], ["TopMetal2", 2802.60, 703.08], ["TopMetal2", 1129.16, 778.68], ["TopMetal2", 2802.60, 778.68], ["TopMetal2", 1129.16, 854.28], ["TopMetal2", 2802.60, 854.28],
  ["TopMetal2", 7.80, 929.88], ["TopMetal2", 2802.60, 929.88], ["TopMetal2", 7.80, 1005.48], ["TopMetal2", 2802.60, 1005.48], ["TopMetal2", 7.80, 1081.08], ["TopMetal2", 2802.60, 1081.08],
  ["TopMetal2", 7.80, 1156.68], ["TopMetal2", 2802.60, 1156.68], ["TopMetal2", 7.80, 1232.28], ["TopMetal2", 2802.60, 1232.28], ["TopMetal2", 7.80, 1307.88], ["TopMetal2", 2802.60, 1307.88],
  ["TopMetal2", 7.80, 1383.48], ["TopMetal2", 2802.60, 1383.48], ["TopMetal2", 7.80, 1459.08], ["TopMetal2", 2802.60, 1459.08], ["TopMetal2", 7.80, 1534.68], ["TopMetal2", 2802.60, 1534.68],
  ["TopMetal2", 7.80, 1610.28], ["TopMetal2", 2802.60, 1610.28], ["TopMetal2", 7.80, 1685.88], ["TopMetal2", 2802.60, 1685.88], ["TopMetal2", 7.80, 1761.48], ["TopMetal2", 2802.60, 1761.48],
  ["TopMetal2", 7.80, 1837.08], ["TopMetal2", 2802.60, 1837.08], ["TopMetal2", 7.80, 1912.68], ["TopMetal2", 2802.60, 1912.68], ["TopMetal2", 7.80, 1988.28], ["TopMetal2", 2802.60, 1988.28],
]
