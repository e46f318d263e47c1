# Top GDS

source flow/common/kit.tcl
set build_dir $::env(TOP_BUILD)
set sram_gds $pdk_dir/libs.ref/sky130_sram_macros/gds/$sram_name.gds

# Stream the final DEF with the cell, SRAM and lane layouts
exec klayout -b -r flow/common/stream_gds.py \
  -rd tech_file=$layer_tech \
  -rd lef_files=[list $tech_lef $cell_lef $sram_lef $::env(LANE_LEF)] \
  -rd cell_gds=[list $cell_gds $sram_gds [file join [file dirname $::env(LANE_LEF)] final.gds]] \
  -rd def_file=$build_dir/final.def \
  -rd top=lpe_top \
  -rd out_file=$build_dir/final.gds >@ stdout 2>@ stderr
