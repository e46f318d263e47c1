# Top placement

source flow/top/views.tcl
read_db $build_dir/scan.odb
apply_kit_settings
read_constraints constraints/lpe_top/func.sdc
set_routing_layers -signal met1-met5 -clock met3-met5
set block [ord::get_db_block]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Release the seeded registers for legalization
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Pull the port buffers to their pins
# The placer leaves an output buffer next to its driver, which puts the long wire on the port side.
lassign [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
  [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] {ord::dbu_to_microns $value}] core_x0 core_y0 core_x1 core_y1
set site_master [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] ne $port_buffer} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([ord::dbu_to_microns [$pin xMin]], $core_x0), $core_x1 - 10.0)}]
  set y [expr {min(max([ord::dbu_to_microns [$pin yMin]], $core_y0), $core_y1 - 10.0)}]
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set row [expr {round(($y - $core_y0) / $row_height)}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$core_y0 + $row * $row_height}]]
  incr moved
}
puts "place: moved $moved port buffers beside their pins"

# Repair slew, capacitance and fanout
# Repair skips nets held constant, so the case analysis on scan_en and test_mode is lifted while it
# runs. Both nets switch on the tester, and their slew counts in every mode.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
report_design_area

# Legalize
detailed_placement

# Repair again after legalization
# Legalization stretches some nets of weak cells past the slew limit, so repair runs once more and
# the few cells it adds are legalized in place.
estimate_parasitics -placement
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
report_design_area
check_placement -verbose -report_file_name $report_dir/place_check.rpt
puts "place: check_placement passed"
write_db $build_dir/place.odb
puts "place: wrote $build_dir/place.odb"

# Report timing at the slow corner
# Clocks are still ideal, and the SDC carries the 5% derates.
estimate_parasitics -placement
set timing_report $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  -scenes $slow_corner > $timing_report
report_checks -path_delay min -group_path_count 3 -digits 3 -scenes $fast_corner >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set summary [open $report_dir/place_slack.rpt w]
foreach clock {clk hclk} {
  set worst [find_timing_paths -path_delay max -path_group $clock -scenes $slow_corner -group_path_count 1]
  set worst [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : "none"}]
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -scenes $slow_corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    incr count
  }
  set line [format "%-5s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $clock $worst $total $count]
  puts $summary $line
  puts "place: $line"
}
close $summary

# Estimate the static drop
# Each SRAM draws 10 mW, the cells their default activity. The grid is fed at every met5 strap,
# as sign-off feeds it over the top's block pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.010 -corner tt_025C_1v80
  }
}
set_pdnsim_net_voltage -net VDD -voltage 1.8 -corner tt_025C_1v80
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner tt_025C_1v80
tee -file $report_dir/place_ir.rpt -quiet "analyze_power_grid -net VDD -corner tt_025C_1v80"
tee -file $report_dir/place_ir.rpt -append -quiet "analyze_power_grid -net VSS -corner tt_025C_1v80"

# Save a picture for the README
# Cells are too small to show at 800 px, so the placement density map stands for them.
save_image -width 800 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $build_dir/place.png
