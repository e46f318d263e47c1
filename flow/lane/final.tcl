# Lane fill and final database

source flow/common/session.tcl
read_db build/lane/route.odb
apply_kit_settings
file mkdir build/lane/reports

# Fill the free sites and check the supplies
fill_core {VPWR VGND}

# Write the database, its DEF for streaming and the netlist
write_db build/lane/final.odb
write_def build/lane/final.def
write_verilog build/lane/final.v
puts "final: wrote build/lane/final.odb, final.def and final.v"
