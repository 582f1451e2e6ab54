# Layout picture

read_db $::env(IMAGE_DATABASE)

# Draw the SRAMs, the cells and the block pins. The supply grid and the rails
# are left out because they would cover the cells at this size.
puts "Drawing $::env(IMAGE_DATABASE)"
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
