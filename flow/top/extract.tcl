# Top parasitics by OpenRCX

source flow/top/views.tcl
set design $::env(TOP_DB)
read_db $build_dir/$design.odb
set block [ord::get_db_block]

# Rename nets that share an instance's name
# The SPEF reader takes such a net's inner nodes (leaf_pad9366:36) for pins of the instance, so the
# timing sessions that read this SPEF rename the same nets first.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "extract: renamed $renamed nets that shared an instance's name"

# Extract with the platform's rules
# The rules hold one nominal corner, so the same SPEF serves every corner. Extraction rewrites the
# wires without the router's patches, which is why it runs in a session that writes no database.
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
file mkdir $build_dir/eco
write_spef $build_dir/eco/$design.spef
puts "extract: wrote $build_dir/eco/$design.spef in [expr {[clock seconds] - $start}] s"
