# Top fill and final database

source flow/top/views.tcl
read_db $build_dir/eco_guard.odb
apply_kit_settings

# Fill the free sites and check the supplies
fill_core {VDD VSS}

# Rename nets that share an instance's name
puts "final: renamed [rename_clashing_nets] nets that shared an instance's name"

# Write the database, its DEF for streaming and the netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"
