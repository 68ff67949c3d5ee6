# Layout picture

# Draw a placed or routed DEF; the router draws none, so openroad does it
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)
if {[info exists ::env(IMAGE_WIDTH)]} {
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
} else {
  save_image -resolution 1.0 $::env(IMAGE_FILE)
}
