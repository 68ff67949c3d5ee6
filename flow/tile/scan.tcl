# Tile scan

source $::env(FLOW_DIR)/common/scan.tcl

# Swap the flops after the floorplan, and stitch them once a first placement
# has put them in place. Every flop of the tile is on clk_core, and the tile
# has no synchronizer.
switch $scan_step {
  swap {
    swap_scan_flops
  }
  stitch {
    set chains {}
    foreach bterm [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]] {
      lappend chains [list $bterm [string map {scan_in scan_out} $bterm]]
    }
    stitch_scan_chains clk_core $chains scan_en
  }
  default {
    error "scan: unknown step $scan_step"
  }
}
