# Lane GDS

source flow/common/kit.tcl

# Stream the final DEF with the kit's cell layouts
exec klayout -b -r flow/common/stream_gds.py \
  -rd tech_file=$layer_tech \
  -rd lef_files=[list $tech_lef $cell_lef] \
  -rd cell_gds=$cell_gds \
  -rd def_file=build/lane/final.def \
  -rd top=lpe_lane \
  -rd out_file=build/lane/final.gds >@ stdout 2>@ stderr
