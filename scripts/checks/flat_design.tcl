# Flat design session

source flow/common/kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
set sdc_dir $::env(FLAT_SDC_DIR)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Read the cells and the SRAM view
# The SRAM has a typical view only, which stands for every corner with the SDC's 10% derate.
read_liberty $cell_lib($corner)
read_liberty $sram_lib
puts "$label: SRAM paths rest on its typical view with a 10% derate, so they are estimates"

# Link the top with the lane netlist in every lane instance
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design lpe_top
puts "$label: linked $::env(FLAT_TOP_NETLIST) with $::env(FLAT_LANE_NETLIST)"

# Read parasitics, the top's and one copy of the lane's for each instance
set spef_top $::env(FLAT_TOP_SPEF)
set spef_lane $::env(FLAT_LANE_SPEF)
if {$spef_top eq "" || $spef_lane eq ""} {
  puts "$label: no parasitics read, so every wire is ideal"
} else {
  read_spef $spef_top
  foreach lane $lanes {
    read_spef -path $lane $spef_lane
  }
  puts "$label: read $spef_top and, for each lane, $spef_lane"

  # Count unannotated drivers that have a load
  # Unused macro outputs and unloaded pins are left out, as they carry no timing.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  puts "$label: [llength $missing] loaded drivers without parasitics"
  if {[llength $missing]} {
    puts "$label: for example [lrange $missing 0 9]"
    if {$stage eq "final"} {
      puts "$label: FAIL, extracted parasitics must cover every loaded net"
      exit 1
    }
  }
}

# Read the top's constraints for the mode
# Clocks are propagated once the databases hold a routed tree.
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_dir/$mode.sdc
puts "$label: read $sdc_dir/$mode.sdc, clocks [expr {$stage eq "final" ? "propagated" : "ideal"}]"

# Name the run for the reports
# A run from a checkout with uncommitted changes is marked dirty.
if {[catch {exec git describe --always --dirty --abbrev=12} commit]} {
  set commit unknown
}
set run_line "run: commit $commit, $stage data, $::env(FLAT_TOP_NETLIST) with $::env(FLAT_LANE_NETLIST),\
  clocks [expr {$stage eq "final" ? "propagated" : "ideal"}]"
puts "$label: $run_line"
