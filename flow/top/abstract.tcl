# Top abstract

read_db $::env(VIEW_SOURCE)

# Block each layer that the top uses over its whole outline, leaving the
# signal pins and the TopMetal2 supply stripes open to the chip
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
puts "views: wrote the abstract of $::env(VIEW_SOURCE) to $::env(VIEW_FILE)"
