# Lane abstract and timing views

# Name the view
# Each Liberty view is written in a session of its own corner, because with several corners loaded
# every view gets the slow corner's clock-to-output.
set view $::env(LANE_VIEW)
if {$view ne "lef"} {
  set session_corners [list $view]
}
source flow/common/session.tcl
source flow/common/lef_antenna.tcl

# Pick the database
# The placed lane already has its final outline and pins, so CI gives the top its views from the
# placed database and skips the lane's clock tree and routing. Sign-off and the top's own build take
# the routed views.
set stage [expr {[info exists ::env(LANE_SOURCE)] ? $::env(LANE_SOURCE) : "final"}]
if {$stage eq "final"} {
  set view_dir build/lane
} elseif {$stage eq "place"} {
  set view_dir build/lane/placed
} else {
  error "abstract: LANE_SOURCE must be final or place, not $stage"
}
file mkdir $view_dir
read_db build/lane/$stage.odb
apply_kit_settings

# Write the abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/lpe_lane.lef.tmp

  # Give every input pin a gate area
  # The abstract has no antenna figures, so the top's router would not protect the lane's inputs.
  set inputs [add_input_gate_area $view_dir/lpe_lane.lef.tmp $view_dir/lpe_lane.lef]
  file delete $view_dir/lpe_lane.lef.tmp
  if {$inputs == 0} {
    error "abstract: no input pin found in the lane abstract"
  }
  puts "abstract: wrote $view_dir/lpe_lane.lef from $stage.odb with ANTENNAGATEAREA 0.06 on $inputs input pins"
  exit
}
if {$view ni $corners} {
  error "abstract: LANE_VIEW must be lef or one of $corners, not $view"
}

# Copy the functional SDC without drivers or case analysis
# A driving cell on the clock port would be counted into every arc of the view. The test inputs stay
# free, so the view keeps the scan arcs and the top applies its own case analysis.
set dropped [copy_sdc_for_view constraints/lpe_lane/func.sdc $view_dir/abstract_$view.sdc]
if {$dropped != 3} {
  error "abstract: expected one set_driving_cell and two set_case_analysis lines in func.sdc, found $dropped"
}

# Estimate the placed lane's wires with an ideal clock
# The placed lane has no clock tree yet, so its view leaves out the insertion delay that the routed
# view counts into every clock-to-output arc.
if {$stage eq "place"} {
  read_constraints $view_dir/abstract_$view.sdc
  estimate_parasitics -placement
  write_timing_model -scene $view -library_name lpe_lane_$view $view_dir/lpe_lane_$view.lib
  puts "abstract: wrote $view_dir/lpe_lane_$view.lib from place.odb, with an ideal clock"
  exit
}

set ::clock_tree_built 1
read_constraints $view_dir/abstract_$view.sdc
set_propagated_clock [all_clocks]

# Extract the corner's parasitics
extract_corner $view build/lane/lpe_lane_$view.spef
report_clock_insertion "routed and extracted, no clock driver" build/lane/reports/insertion_$view.rpt

# Write the timing model
# The model counts the clock source latency in, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view -library_name lpe_lane_$view build/lane/lpe_lane_$view.lib
puts "abstract: wrote build/lane/lpe_lane_$view.lib"
