# Top layout picture

set build_dir $::env(TOP_BUILD)
read_db $build_dir/final.odb

# Save an 800 px view of the wires, straps, macros and pins
# li1, met1 and the pins of every cell are left out, so the layout reads at this size.
save_image -width 800 \
  -display_option [list Misc/Instances/Pins false] \
  -display_option [list Layers/li1 false] \
  -display_option [list Layers/met1 false] \
  $build_dir/lpe_top.png
puts "image: wrote $build_dir/lpe_top.png"
