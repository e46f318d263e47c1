# Top GDS

source flow/common/kit.tcl
set build_dir $::env(TOP_BUILD)
set sram_gds $pdk_dir/libs.ref/sky130_sram_macros/gds/$sram_name.gds

# Stream the final DEF with the cell, SRAM and lane layouts
# The reader looks for a relative LEF path in the DEF's folder, and a macro it can't find is placed
# with no size, so that every flipped SRAM lands off its site. Every path is made absolute.
exec klayout -b -r flow/common/stream_gds.py \
  -rd tech_file=$layer_tech \
  -rd lef_files=[lmap path [list $tech_lef $cell_lef $sram_lef $::env(LANE_LEF)] {file normalize $path}] \
  -rd cell_gds=[lmap path [list $cell_gds $sram_gds [file join [file dirname $::env(LANE_LEF)] final.gds]] {file normalize $path}] \
  -rd def_file=$build_dir/final.def \
  -rd top=lpe_top \
  -rd out_file=$build_dir/final.gds >@ stdout 2>@ stderr
