# Layout picture

read_db $::env(IMAGE_DATABASE)

# Show the partitions and the notch, and the top's own cells as a placement
# density map, since single cells are too small to draw at this scale
set options [list -display_option {{Heat Maps/Placement Density} true}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 560 {*}$options $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE) ([file size $::env(IMAGE_FILE)] bytes)"
