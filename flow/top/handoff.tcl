# Top abstract, timing views and parasitics

# Name the view
# Each Liberty view is written in a session of its own corner, because with several corners loaded
# every view gets the slow corner's clock-to-output.
source flow/common/kit.tcl
set view $::env(TOP_VIEW)
if {$view ne "lef" && $view ni $corners} {
  error "handoff: TOP_VIEW must be lef or one of $corners, not $view"
}
if {$view ne "lef"} {
  set session_corners [list $view]
}
source flow/common/session.tcl
source flow/common/lef_antenna.tcl

set build_dir $::env(TOP_BUILD)
set handoff_dir $build_dir/handoff
set report_dir $build_dir/reports
file mkdir $handoff_dir $report_dir

# Read the SRAM and lane timing views
# The SRAM has a typical view only, and it stands for every corner.
set lane_dir [file dirname $::env(LANE_LEF)]
foreach corner $session_corners {
  set lane_lib $lane_dir/lpe_lane_$corner.lib
  if {![file exists $lane_lib]} {
    error "handoff: no lane timing view $lane_lib"
  }
  read_liberty -corner $corner $sram_lib
  read_liberty -corner $corner $lane_lib
}

read_db $build_dir/final.odb
apply_kit_settings

# Write the abstract
if {$view eq "lef"} {
  set start [clock seconds]
  write_abstract_lef -bloat_occupied_layers $handoff_dir/lpe_top.lef.tmp

  # Give every input pin a gate area
  # The abstract has no antenna figures, so the chip's router would not protect the top's inputs.
  set inputs [add_input_gate_area $handoff_dir/lpe_top.lef.tmp $handoff_dir/lpe_top.lef]
  file delete $handoff_dir/lpe_top.lef.tmp
  if {$inputs == 0} {
    file delete $handoff_dir/lpe_top.lef
    error "handoff: no input pin found in the top abstract"
  }
  puts "handoff: wrote $handoff_dir/lpe_top.lef with ANTENNAGATEAREA 0.06 on $inputs input pins in [expr {[clock seconds] - $start}] s"
  exit
}

# Copy the functional SDC without drivers or case analysis
# A driving cell on a clock port would be counted into every arc of the view. Scan enable and test
# mode stay free, so the view keeps the scan arcs and the chip applies its own mode.
set dropped [copy_sdc_for_view constraints/lpe_top/func.sdc $build_dir/handoff_$view.sdc]
if {$dropped != 3} {
  error "handoff: expected one set_driving_cell and two set_case_analysis lines in func.sdc, found $dropped"
}

# Read the copy on the built tree
# The port budgets take their reference pins from the propagated tree, so the tree is declared built
# before the SDC is read.
set ::clock_tree_built 1
read_constraints $build_dir/handoff_$view.sdc
set_propagated_clock [all_clocks]

# Extract the corner's parasitics
set start [clock seconds]
extract_corner $view $handoff_dir/lpe_top_$view.spef
puts "handoff: wrote $handoff_dir/lpe_top_$view.spef in [expr {[clock seconds] - $start}] s"
report_clock_insertion "routed and extracted, no clock driver" $report_dir/handoff_insertion_$view.rpt

# Write the timing model
# The model counts the clock source latency in, so it is set to zero.
set start [clock seconds]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view -library_name lpe_top_$view $handoff_dir/lpe_top_$view.lib
set seconds [expr {[clock seconds] - $start}]

# Count the arcs of the model
set channel [open $handoff_dir/lpe_top_$view.lib]
set arcs [regexp -all -line {^\s*timing\(\)} [read $channel]]
close $channel
if {$arcs == 0} {
  file delete $handoff_dir/lpe_top_$view.lib
  error "handoff: the timing model of $view has no arcs"
}
puts "handoff: wrote $handoff_dir/lpe_top_$view.lib with $arcs arcs in $seconds s"
