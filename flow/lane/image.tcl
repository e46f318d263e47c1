# Lane layout picture

read_db build/lane/final.odb

# Save an 800 px view of the cells, wires, straps and pins
# li1, met1 and the pins of every cell are left out, so the layout reads at this size.
save_image -width 800 \
  -display_option [list Misc/Instances/Pins false] \
  -display_option [list Layers/li1 false] \
  -display_option [list Layers/met1 false] \
  build/lane/lpe_lane.png
puts "image: wrote build/lane/lpe_lane.png"
