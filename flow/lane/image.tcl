# Lane placement picture

read_db build/lane/place.odb

# Save an 800 px view of the cells, straps and pins
# The rails and the pins of every cell are left out, so the placement reads at this size.
save_image -width 800 \
  -display_option [list Misc/Instances/Pins false] \
  -display_option [list Layers/li1 false] \
  -display_option [list Layers/met1 false] \
  build/lane/lpe_lane.png
puts "image: wrote build/lane/lpe_lane.png"
