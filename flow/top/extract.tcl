# Top parasitics by OpenRCX

source flow/top/views.tcl
set design $::env(TOP_DB)
read_db $build_dir/$design.odb

# Rename nets that share an instance's name
# The SPEF reader takes such a net's inner nodes (leaf_pad9366:36) for pins of the instance, so the
# timing sessions that read this SPEF rename the same nets first.
puts "extract: renamed [rename_clashing_nets] nets that shared an instance's name"

# Extract with the corner's rules
# Each corner has the kit's rules of its own (maximum RC at ss, nominal at tt, minimum at ff), and the
# cuts get the kit's resistance per cut, which the database leaves at zero. On the second round the
# platform's single nominal rule set, without cut resistance, put one pin over 0.6 ns of slew where
# the maximum-RC extraction found about 100 over 0.75 ns, and read setup 0.35 ns better. Extraction
# rewrites the wires without the router's patches, which is why it runs in a session that writes no
# database.
set corner $::env(TOP_CORNER)
set tech [ord::get_db_tech]
dict for {via ohms} [lef_via_resistance $pdk_dir/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef] {
  [$tech findLayer $via] setResistance $ohms
}
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules($corner)
file mkdir $build_dir/eco
write_spef $build_dir/eco/${design}_$corner.spef
puts "extract: wrote $build_dir/eco/${design}_$corner.spef in [expr {[clock seconds] - $start}] s"
