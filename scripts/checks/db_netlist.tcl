# Netlist and estimated parasitics from a database

source flow/common/session.tcl
set_thread_count 2

set database $::env(CHECKS_DB)
set netlist $::env(CHECKS_NETLIST)
file mkdir [file dirname $netlist]

# Read the top's macro timing views
# Pin capacitances of the SRAM and the lane enter the estimate. A missing lane view leaves the lane
# pins without load, which the output states.
if {$::env(CHECKS_LEVEL) eq "top"} {
  foreach corner $session_corners {
    read_liberty -corner $corner $sram_lib
    set lane_lib build/lane/lpe_lane_$corner.lib
    if {[file exists $lane_lib]} {
      read_liberty -corner $corner $lane_lib
    } else {
      puts "db_netlist: no lane view at $corner, so lane pins carry no load in the estimate"
    }
  }
}

read_db $database
apply_kit_settings
puts "db_netlist: read $database"

# Write the netlist
write_verilog $netlist
puts "db_netlist: wrote $netlist"

# Estimate parasitics from placement, one SPEF per corner
if {[info exists ::env(CHECKS_SPEF)]} {
  estimate_parasitics -placement -spef_file $::env(CHECKS_SPEF)
  puts "db_netlist: wrote placement estimates beside $::env(CHECKS_SPEF), one file per corner"
}
