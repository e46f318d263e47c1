# Lane clock tree

source flow/common/session.tcl
read_db build/lane/place.odb
apply_kit_settings
read_constraints constraints/lpe_lane/func.sdc
file mkdir build/lane/reports

# Build the tree
# The builder balances the 1,746 flops behind the datapath clock gate against the 103 free-running
# ones by itself, to about 70 ps at ss_100C_1v60. Its -balance_levels option is obsolete and is not
# given.
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
global_connect

# Read the constraints again on the built tree
# The port budgets now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/lpe_lane/func.sdc
set_propagated_clock [all_clocks]

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_clock_insertion "after the tree" build/lane/reports/cts_insertion_before_repair.rpt

# Repair the tree's slew
# On release 1.1's lane the builder's first net below the clock gate, one clkbuf_16 driving the 16
# buffers of the next level over 206 x 362 um, ended at 0.493 ns at ss_100C_1v60 after routing, over
# the 0.40 ns clock-path limit, while every other tree net stayed under 0.25 ns. A net over 0.28 ns
# on placement estimates gets a larger driver, or is split at its median load with a clkbuf_16 for
# each half at the centre of its loads, so that every load of the net gains the same one stage. A
# limit of 0.25 ns split one half a second time and spread the gated registers by 0.18 ns.
source flow/common/clock_tree.tcl
set measure {detailed_placement; estimate_parasitics -placement}
repair_clock_slew 0.28 $slow_corner 4 $measure {} 1 clk

# Balance the free-running registers
# A split adds its stage below the clock gate only, so the 103 free-running registers, which the
# builder balanced with a chain of clkbuf_16 delay buffers, then sit about 45 ps early at
# ss_100C_1v60 and on time at ff_n40C_1v95. Each round tries every buffer of the free branch at
# sizes 8, 4 and 2 and keeps the one change that brings the two groups' mean arrivals closest at
# both corners, until no change gains 5 ps.
set block [ord::get_db_block]
set gate [$block findInst [get_full_name [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]]]
set gated_nets {}
foreach net [clock_tree_nets clk] {
  dict set gated_nets [$net getName] 0
}
set queue [list [[$gate findITerm GCLK] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  dict set gated_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sky130_fd_sc_hd__(clkbuf|buf)_\d+$} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
}
proc group_offset {gated_nets} {
  set worst 0.0
  foreach corner [list $::slow_corner $::fast_corner] {
    set sums {0 0.0 1 0.0}
    set counts {0 0 1 0}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      set gated [dict get $gated_nets [[[sta::sta_to_db_pin $pin] getNet] getName]]
      dict set sums $gated [expr {[dict get $sums $gated] + [dict get $corners $corner] * 1e9}]
      dict incr counts $gated
    }
    set offset [expr {[dict get $sums 1] / [dict get $counts 1] - [dict get $sums 0] / [dict get $counts 0]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Collect the free branch's buffers
set free_buffers {}
foreach net [clock_tree_nets clk] {
  set driver [clock_net_driver $net]
  if {$driver ne "NULL" && ![dict get $gated_nets [$net getName]] && [[$driver getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"} {
    lappend free_buffers $driver
  }
}

# Size the free branch
estimate_parasitics -placement
set offset [group_offset $gated_nets]
puts [format "cts: free-running registers %.3f ns before the gated ones, %d buffers in their branch" $offset [llength $free_buffers]]
for {set round 1} {$round <= 3} {incr round} {
  set best ""
  set best_offset $offset
  foreach inst $free_buffers {
    set master [$inst getMaster]
    foreach size {8 4 2} {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
      estimate_parasitics -placement
      set trial [group_offset $gated_nets]
      if {abs($trial) < abs($best_offset) - 0.005} {
        set best [list $inst $size]
        set best_offset $trial
      }
    }
    $inst swapMaster $master
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst size
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
  set free_buffers [lsearch -all -inline -not -exact $free_buffers $inst]
  set offset $best_offset
  puts [format "cts: [$inst getName] now a clkbuf_%d, free-running registers %.3f ns before the gated ones" $size $offset]
}
detailed_placement
estimate_parasitics -placement
report_clock_insertion "after the slew repair" build/lane/reports/cts_insertion_slew.rpt

# Repair setup and hold with the test inputs free
# Shift paths then get hold repair too. The hold margin covers the gap between the placement estimate
# and extracted wires, so that ff_n40C_1v95 keeps its 50 ps uncertainty after routing.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.1 -repair_tns 100 -verbose
global_connect

# Legalize the repair
legalize_placement

# Report timing with the test inputs held
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {slew cap input_pins fanout} -digits 3 \
  > build/lane/reports/cts_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 3 >> build/lane/reports/cts_paths.rpt
report_clock_insertion "after repair" build/lane/reports/cts_insertion.rpt
lassign [scene_slack $slow_corner max] setup_wns setup_tns
lassign [scene_slack $fast_corner min] hold_wns hold_tns
puts "cts: setup WNS [format %.3f $setup_wns] ns, TNS [format %.3f $setup_tns] ns at $slow_corner"
puts "cts: hold WNS [format %.3f $hold_wns] ns, TNS [format %.3f $hold_tns] ns at $fast_corner"
puts "cts: [llength [get_cells -filter "ref_name =~ sky130_fd_sc_hd__clkbuf*" *]] clock buffers,\
  [llength [get_cells -filter "ref_name =~ sky130_fd_sc_hd__dly*" *]] delay cells"

write_db build/lane/cts.odb
