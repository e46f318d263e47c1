# Top fill and final database

source flow/top/views.tcl
read_db $build_dir/eco.odb
apply_kit_settings

# Fill the free sites, decap first
filler_placement {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
global_connect
check_placement -verbose

# Check that the supplies hold together
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report the area
report_design_area
set block [ord::get_db_block]
set decaps [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__decap_*]]
puts "final: [llength [$block getInsts]] instances, $decaps decap cells"

# Rename nets that share an instance's name
# insert_buffer numbers a buffer and its output net alike (clk_root9132), which a Verilog netlist
# can't hold in one scope.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: renamed $renamed nets that shared an instance's name"

# Write the database, its DEF for streaming and the netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"
