# Lane floorplan

source flow/common/session.tcl
read_lef $tech_lef
read_lef $cell_lef
read_verilog build/lane/synth.v
link_design lpe_lane
apply_kit_settings
read_constraints constraints/lpe_lane/func.sdc

# Swap every flop for its scan twin
# The chain is stitched after global placement, in the scan stage.
replace_scan_flops

# Size the core for 52% utilization at a height of 176 rows
# 176 rows and a margin of two rows at either end make the lane 489.6 um tall, level with a macro row
# of the top.
set block [ord::get_db_block]
set cell_area [area_of [$block getInsts]]
set row_height 2.72
set site_width 0.46
set rows 176
set margin_y [expr {2 * $row_height}]
set margin_x [expr {12 * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($cell_area / 0.52 / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
puts "floorplan: cell area [format %.0f $cell_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"

# Order the pins by interface
# Every pin sits on the east edge, facing the crossbar, with the clock in the middle of the edge.
set all_pins [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set pin_order {}
foreach pattern {cfg_* pix_* rd0_* clk wr0_* rd1_* wr1_* stat_* rst_n scan_* test_mode} {
  foreach name [lsort -dictionary [lsearch -all -inline -glob $all_pins $pattern]] {
    if {$name ni $pin_order} {
      lappend pin_order $name
    }
  }
}
set outside {}
foreach name $all_pins {
  if {$name ni $pin_order} {
    lappend outside $name
  }
}
if {[llength $outside]} {
  error "floorplan: pins outside the interface groups: $outside"
}

# Place the pins on met3 tracks, north to south
set track_offset 0.34
set track_pitch 0.68
set spacing [expr {$core_height / [llength $pin_order]}]
set index 0
foreach name $pin_order {
  set y [expr {$margin_y + $core_height - ($index + 0.5) * $spacing}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer met3 -location [list [expr {$die_width - 0.5}] $y] -pin_size {1.0 0.3} -force_to_die_boundary
  incr index
}

# Split the tie cell, one per load
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_cell/LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_cell/HI] 0]

# Insert tap cells
# A tap every 28 um in each row, staggered by 14 um, keeps every cell within 15 um of one.
tapcell -distance 14 -tapcell_master $tap_cell

# Report the area
report_design_area
write_db build/lane/floorplan.odb
