# Top-level views

source flow/common/session.tcl

set build_dir $::env(TOP_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the SRAM timing view
# The SRAM has a typical view only, and it stands for every corner.
foreach corner $corners {
  read_liberty -corner $corner $sram_lib
}

# Read the lane views
# Each lane is the placed abstract and timing views that the lane flow writes.
set lane_lef $::env(LANE_LEF)
foreach corner $corners {
  set lane_lib [file join [file dirname $lane_lef] lpe_lane_$corner.lib]
  if {![file exists $lane_lib]} {
    error "views: no lane timing view $lane_lib"
  }
  read_liberty -corner $corner $lane_lib
}
puts "views: lane abstract $lane_lef with its timing views"
