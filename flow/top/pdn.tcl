# Top power grid

source flow/top/views.tcl
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^vssd1$} -ground
add_global_connection -net VDD -inst_pattern {u_lane.} -pin_pattern {^(VDD|VPWR)$} -power
add_global_connection -net VSS -inst_pattern {u_lane.} -pin_pattern {^(VSS|VGND)$} -ground
global_connect

# Check that no supply pin is left open
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "pdn: [llength $open_pins] supply pins unconnected, first [lrange $open_pins 0 9]"
}
puts "pdn: every supply pin is connected"

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on met1, met4 straps up the spine and channels, met5 straps across the whole die.
# The met5 straps take one track in eight, which leaves the rest for signals over the macros. The
# met4 pairs stand 54.28 um apart: at half that pitch they and their via stacks took about a fifth
# of met4 and a seventh of met2 in the spine, where the crossbar's buses run vertically, for a drop
# of 0.07% at placement.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Join the SRAM rings
# Each SRAM has its vccd1 and vssd1 rings on met4 along both side edges, so the core met5
# straps that cross the macro are dropped onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_name \
  -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Join the lanes
# The lane straps its supplies on met4, with its pins there, and the top lands met5 on them.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells lpe_lane \
  -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid lane -layers {met4 met5}

pdngen

# Check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "pdn: check_power_grid $net passed"
}

write_db $build_dir/pdn.odb
puts "pdn: wrote $build_dir/pdn.odb"
