# Top floorplan

source flow/top/views.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $lane_lef
read_verilog $::env(TOP_NETLIST)
link_design lpe_top

set db [ord::get_db]
set block [ord::get_db_block]

apply_kit_settings

# Swap every flop for its scan twin
# The chain is stitched after global placement, in the scan stage.
replace_scan_flops

# Snap to a grid
proc snap {value pitch {origin 0.0} {mode round}} {
  set steps [expr {($value - $origin) / $pitch}]
  if {$mode eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } elseif {$mode eq "down"} {
    set steps [expr {floor($steps + 1e-6)}]
  } else {
    set steps [expr {round($steps)}]
  }
  return [format %.3f [expr {$origin + $steps * $pitch}]]
}

# Read block sizes
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no LEF master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size $sram_name] sram_width sram_height
lassign [master_size lpe_lane] lane_width lane_height
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
puts "floorplan: SRAM $sram_width x $sram_height um, lane $lane_width x $lane_height um"

# Plan widths, west to east
set core_margin 10.0
set west_strip 30.0
set spine_width 800.0
set middle_channel 70.0
set east_strip 100.0

# Plan heights, north to south
set lane_channel 20.0
set lane_channel_max 30.0
set dout1_channel 100.0
set port0_channel 110.0
set end_channel_min 25.0

# Columns
set core_x0 [snap $core_margin $site_width 0 up]
set lane_x [snap [expr {$core_x0 + $west_strip}] $site_width $core_x0 up]
set spine_x0 [expr {$lane_x + $lane_width}]
set near_x [snap [expr {$spine_x0 + $spine_width}] $site_width $core_x0 up]
set far_x [snap [expr {$near_x + $sram_width + $middle_channel}] $site_width $core_x0 up]
set core_x1 [snap [expr {$far_x + $sram_width + $east_strip}] $site_width $core_x0 up]
set die_x1 [expr {$core_x1 + $core_x0}]

# Core height from the taller stack
# The macro stack keeps one 6.9 um period spare at each end for the row placement below.
set lane_stack [expr {4 * $lane_height + 3 * $lane_channel}]
set macro_stack [expr {4 * $sram_height + 2 * $dout1_channel + $port0_channel}]
set core_y0 [snap $core_margin $row_height 0 up]
set core_height [expr {max($lane_stack, $macro_stack + 2 * ($end_channel_min + 6.9))}]
set core_y1 [snap [expr {$core_y0 + $core_height}] $row_height $core_y0 up]
set die_y1 [expr {$core_y1 + $core_y0}]

initialize_floorplan \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $site
make_tracks
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f" \
  $die_x1 $die_y1 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {$die_x1 / $die_y1}]]

# Find the macros
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "lpe_lane" && [regexp {^u_lane(\d)$} $name -> lane]} {
    dict set lanes $lane $name
  } elseif {$master eq $sram_name && [regexp {^u_bank(\d)\W+u_ram\W+u_macro$} $name -> bank]} {
    dict set banks $bank $name
  }
}
if {[dict size $lanes] != 4 || [dict size $banks] != 8} {
  error "floorplan: found lanes {[dict keys $lanes]} and banks {[dict keys $banks]}, need 4 and 8"
}

# Stack the macro rows
# Macros sit on the site grid in x and on the met3 track pitch (0.68 um, a quarter row) in y. Rows 1
# and 2 start at the edges of the port 0 channel, rows 0 and 3 one dout1 channel beyond them. Each
# row may then move outward by up to ten tracks, so that its top edge sits as close as it can to
# 0.8 um above a multiple of 6.9 um, the offset at which these SRAMs routed. Channels never shrink
# below their planned width this way, and the end channels keep their minimum.
set macro_pitch 0.68

# Give ten tracks of the port 0 channel to each end channel
# An end channel carries the port 0 buses of two banks, the port 0 channel those of four. Release
# 1.1's global route found 94 and 100 wires crossing the 28 um end channels at the near column's
# west end, about 2.5 a micron with the die margin, against 205 in the 115 um port 0 channel, and
# overflowed in the north end channel. With 6.8 um moved, every channel carries 2.0 to 2.3 wires a
# micron. The outline keeps the planned port 0 channel.
set end_channel_share [expr {10 * $macro_pitch}]
proc grid_miss {y} {
  global sram_height
  set miss [expr {abs(fmod($y + $sram_height, 6.9) - 0.8)}]
  return [expr {min($miss, 6.9 - $miss)}]
}
proc best_steps {base direction limit} {
  global macro_pitch
  set found {}
  for {set step 0} {$step <= 10} {incr step} {
    set y [expr {$base + $direction * $step * $macro_pitch}]
    if {$direction * ($y - $limit) > 1e-6} {
      break
    }
    lappend found [list [grid_miss $y] $step [format %.3f $y]]
  }
  return [lsort -real -index 0 $found]
}
proc stack_rows {} {
  global core_y0 core_y1 macro_pitch sram_height dout1_channel port0_channel end_channel_min end_channel_share
  set middle [expr {($core_y0 + $core_y1) / 2.0}]
  set end_channel [expr {$end_channel_min + $end_channel_share}]
  set top_limit [expr {$core_y1 - $end_channel - $sram_height}]
  set bottom_limit [expr {$core_y0 + $end_channel}]
  set port0_half [expr {$port0_channel / 2.0 - $end_channel_share}]
  set base1 [snap [expr {$middle + $port0_half}] $macro_pitch 0 up]
  set base2 [snap [expr {$middle - $port0_half - $sram_height}] $macro_pitch 0 down]
  foreach half {north south} base [list $base1 $base2] direction {1 -1} limit [list $top_limit $bottom_limit] {
    set best_cost ""
    foreach inner [best_steps $base $direction $limit] {
      lassign $inner inner_miss inner_step inner_y
      set outer_base [expr {$direction > 0 ? [snap [expr {$inner_y + $sram_height + $dout1_channel}] $macro_pitch 0 up] \
        : [snap [expr {$inner_y - $dout1_channel - $sram_height}] $macro_pitch 0 down]}]
      set outer [lindex [best_steps $outer_base $direction $limit] 0]
      if {$outer eq ""} {
        continue
      }
      lassign $outer outer_miss outer_step outer_y
      set cost [expr {$inner_miss + $outer_miss + 0.001 * ($inner_step + $outer_step)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set pair($half) [list $outer_y $inner_y]
      }
    }
    if {$best_cost eq ""} {
      error "floorplan: the $half macro rows do not fit with end channels of $end_channel um"
    }
  }
  return [concat $pair(north) [lreverse $pair(south)]]
}

# Place the macro rows
# Rows alternate between MX and R0, so that rows 0 and 1 face their dout1 pins across one channel
# and rows 2 and 3 across another. The near column is mirrored as well, which turns its port 1
# control pins toward the spine.
lassign [stack_rows] row_y(0) row_y(1) row_y(2) row_y(3)
for {set row 0} {$row < 4} {incr row} {
  set flipped [expr {$row % 2 == 0}]
  set near_orient [expr {$flipped ? "R180" : "MY"}]
  set far_orient [expr {$flipped ? "MX" : "R0"}]
  place_macro -macro_name [dict get $banks $row] -location [list $near_x $row_y($row)] \
    -orientation $near_orient -exact
  place_macro -macro_name [dict get $banks [expr {$row + 4}]] -location [list $far_x $row_y($row)] \
    -orientation $far_orient -exact
  puts [format "floorplan: row %d at y %.3f, top edge %.3f (6.9 um grid + %.2f)" \
    $row $row_y($row) [expr {$row_y($row) + $sram_height}] [expr {fmod($row_y($row) + $sram_height, 6.9)}]]
}

# Place the lanes
# Lane k sits level with macro row k. Where the core leaves at most the largest plain channel
# between lanes, the stack fills the core from edge to edge, because rows above or below it would
# be too short for a tap and too narrow for the grid. Otherwise it is centred at the planned channel.
set lane_gap [expr {($core_y1 - $core_y0 - 4 * $lane_height) / 3.0}]
if {$lane_gap <= $lane_channel_max} {
  set lane_pitch [expr {$lane_height + $lane_gap}]
  set lane_top $core_y1
} else {
  set lane_pitch [expr {$lane_height + $lane_channel}]
  set lane_top [expr {$core_y1 - ($core_y1 - $core_y0 - $lane_stack) / 2.0}]
}
for {set lane 0} {$lane < 4} {incr lane} {
  set y [snap [expr {$lane_top - $lane * $lane_pitch - $lane_height}] $row_height $core_y0]
  set lane_y($lane) $y
  place_macro -macro_name [dict get $lanes $lane] -location [list $lane_x $y] -orientation R0 -exact
  set centre_offset [expr {($y + $lane_height / 2.0) - ($row_y($lane) + $sram_height / 2.0)}]
  puts [format "floorplan: lane %d at y %.3f, %.2f um from the centre of macro row %d" $lane $y $centre_offset $lane]
}
for {set lane 1} {$lane < 4} {incr lane} {
  set channel [expr {$lane_y([expr {$lane - 1}]) - $lane_y($lane) - $lane_height}]
  puts [format "floorplan: lane channel %d-%d is %.2f um" [expr {$lane - 1}] $lane $channel]
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Block the SRAMs' lower layers
# The SRAM's obstructions on met1 and met2 stop 0.62 um inside its outline, where its layout still
# has met2, and the router ran wires along that rim into the macro's own shapes. Every layer below
# the macro's lowest pin layer on which it has obstructions is blocked over the whole outline, so
# that each pin is reached from outside on its own layer.
set sram_master [$db findMaster $sram_name]
set pin_levels {}
foreach mterm [$sram_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend pin_levels [$layer getRoutingLevel]
      }
    }
  }
}
set lowest_pin_level [tcl::mathfunc::min {*}$pin_levels]
set blocked_levels {}
foreach box [$sram_master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest_pin_level} {
    lappend blocked_levels [$layer getRoutingLevel]
  }
}

# Order the blocked layers bottom up
# Sorting the layer handles themselves would order them by memory address, which moves with
# anything that the session allocates before the LEF is read.
set blocked_layers [lmap level [lsort -integer -unique $blocked_levels] {[$db getTech] findRoutingLayer $level}]
dict for {bank name} $banks {
  set outline [[$block findInst $name] getBBox]
  foreach layer $blocked_layers {
    odb::dbObstruction_create $block $layer [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  }
}
puts "floorplan: SRAM outlines blocked on [lmap layer $blocked_layers {$layer getName}], pins start on level $lowest_pin_level"

# Place the pins
# Pixels and the core clock enter level with the middle lane channel, where they reach the spine
# between lanes 1 and 2 without crossing a lane.
set west_centre [expr {($lane_y(1) + $lane_y(2) + $lane_height) / 2.0}]
set west_pins [concat [get_ports {pix_valid pix_sof pix_eol pix_eof}] [get_ports {pix_data[*]}] [get_ports {clk rst_n}]]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$west_centre - 120}] [expr {$west_centre + 120}]] \
  -pin_names $west_pins -group -order
set core_mid [expr {($core_y0 + $core_y1) / 2.0}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$core_mid + 40}] [expr {$core_y1 - 80}]] \
  -pin_names [get_ports {res_*}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$core_y0 + 80}] [expr {$core_mid - 40}]] \
  -pin_names [concat [get_ports {h*}] [get_ports irq]]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$spine_x0 + 50}] [expr {$near_x - 50}]] \
  -pin_names [concat [get_ports {scan_*}] [get_ports test_mode]]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -corner_avoidance 50

# Keep cells off the macro edges
# The halo keeps a clear strip for pin access along every SRAM and lane edge.
set halo 5.0
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# Keep logic out of the macro channels
# The placer fills channels between SRAMs with logic, and global routing then overflows at their
# mouths. Soft blockages over every channel keep the placer out, while the seeded stations and
# the buffers that repair adds may still go there.
set near_x1 [expr {$near_x + $sram_width}]
set far_x1 [expr {$far_x + $sram_width}]
set channel_edges [list $core_y1]
for {set row 0} {$row < 4} {incr row} {
  lappend channel_edges [expr {$row_y($row) + $sram_height}] $row_y($row)
}
lappend channel_edges $core_y0
foreach {top bottom} $channel_edges {
  foreach {x0 x1} [list $near_x $near_x1 $far_x $far_x1] {
    create_blockage -region [list $x0 $bottom $x1 $top] -soft
  }
}
create_blockage -region [list $near_x1 $core_y0 $far_x $core_y1] -soft
puts "floorplan: [llength [$block getBlockages]] soft blockages over the macro channels"

# Find a register through buffers and inverters
# Stations are found by what they drive or take, so the seeds follow the netlist and not its
# register names. Upstream walks from a net to the flop that drives it, downstream to the flops
# that it feeds.
proc is_flop {inst} {
  return [regexp {__(dfxtp|dfrtp|dfstp|dfbbp|sdfxtp|sdfrtp|sdfstp|edfxtp|sedfxtp)_} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)_} [[$inst getMaster] getName]]
}
proc repeater_output {inst} {
  set output [$inst findITerm X]
  return [expr {$output ne "NULL" ? $output : [$inst findITerm Y]}]
}
proc upstream_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {[is_repeater $inst] && $depth > 0} {
      return [upstream_flop [[$inst findITerm A] getNet] [expr {$depth - 1}]]
    }
  }
  return ""
}
proc downstream_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_repeater $inst] && $depth > 0} {
      lappend found {*}[downstream_flops [[repeater_output $inst] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Match a pin name against a list of patterns
proc pin_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Seed a register beside a pin
# The register goes just outside the block edge that holds the pin, clear of the halo, and stays
# fixed through global placement. Legalization later moves it by a few sites at most.
proc seed_at {flop x y} {
  global site_width row_height core_x0 core_y0
  set x [snap [ord::dbu_to_microns $x] $site_width $core_x0]
  set y [snap [ord::dbu_to_microns $y] $row_height $core_y0]
  set row [expr {round(($y - $core_y0) / $row_height)}]
  $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $flop setPlacementStatus FIRM
}
proc seed_beside {flop iterm clearance} {
  set pin [$iterm getBBox]
  set edge [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [ord::microns_to_dbu $clearance]
  if {[$pin xMin] <= [$edge xMin]} {
    set x [expr {[$edge xMin] - $gap - [[$flop getMaster] getWidth]}]
  } elseif {[$pin xMax] >= [$edge xMax]} {
    set x [expr {[$edge xMax] + $gap}]
  } elseif {[$pin yMin] <= [$edge yMin]} {
    set y [expr {[$edge yMin] - $gap - [[$flop getMaster] getHeight]}]
  } else {
    set y [expr {[$edge yMax] + $gap}]
  }
  seed_at $flop $x $y
}

# Seed the bank stations
# The port 1 and port 0 request registers (e2) go beside the pins they drive, and the read-data
# registers (e4) beside the dout1 pins, where the half-cycle leg from the falling edge leaves no
# time for distance. Each crossbar request register (e1) goes into the spine at its bank's row,
# on the side of the near column and level with the station it feeds, clear of the e2 registers.
set station_clearance [expr {$halo + 2.0}]
set e1_x [ord::microns_to_dbu [expr {$near_x - $halo - 60.0}]]
set station_counts {}
dict for {bank name} $banks {
  set inst [$block findInst $name]
  set row_low [ord::microns_to_dbu $row_y([expr {$bank % 4}])]
  set row_high [expr {$row_low + [ord::microns_to_dbu $sram_height]}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[pin_matches $pin {addr* din0* wmask0* csb* web0}]} {
      set flop [upstream_flop $net 3]
      if {$flop eq ""} {
        continue
      }
      seed_beside $flop $iterm $station_clearance
      dict incr station_counts e2
      set feeder [upstream_flop [[$flop findITerm D] getNet] 3]
      if {$feeder ne ""} {
        set y [lindex [$flop getLocation] 1]
        seed_at $feeder $e1_x [expr {min(max($y, $row_low), $row_high)}]
        dict incr station_counts e1
      }
    } elseif {[string match dout1* $pin]} {
      foreach flop [downstream_flops $net 3] {
        seed_beside $flop $iterm $station_clearance
        dict incr station_counts e4
      }
    }
  }
}

# Seed the crossbar return registers
# Each lane interface's return register (e5) goes into the spine beside the lane pin it drives.
dict for {lane name} $lanes {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[string match rd?_data* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set flop [upstream_flop [$iterm getNet] 3]
      if {$flop ne ""} {
        seed_beside $flop $iterm $station_clearance
        dict incr station_counts e5
      }
    }
  }
}

# Find the clock port of a register
proc clock_port {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  foreach bterm [[$pin getNet] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Seed the input registers
# Pixel input registers go into the west strip beside their pins, so that the input budgets cover pin
# to register only. AHB input registers stay with the host side in the spine, because seeded at the
# east pins they left a 2,431 um hop in the hclk scan chain, and the 20 ns hclk period covers the wire.
# Output registers are left to the placer, because in this RTL logic sits on both sides of their long
# leg and they settle where it is shortest. Clocks, resets and scan ports are left out.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [regexp {^(clk|hclk|rst_n|hresetn|scan_|test_mode)} $name]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [$pin xMin]]
  set pin_y [ord::dbu_to_microns [$pin yMin]]
  foreach flop [downstream_flops $net 3] {
    if {[clock_port $flop] eq "hclk"} {
      continue
    }
    set width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
    set x [expr {min(max($pin_x, $core_x0 + 2.0), $core_x1 - $width - 2.0)}]
    set y [expr {min(max($pin_y, $core_y0), $core_y1 - $row_height)}]
    seed_at $flop [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    dict incr station_counts input
  }
}

# Name the unit area of a register
# Each row's request select, with its e1 and select registers, belongs at its macro row beside the
# near column, and each lane's return select, with its e5 and select registers, at its lane. The
# readout, the result FIFO and every hclk register go to a band beside the row selects, the result
# output stage to the east strip beside its pins, and the packer, the frame control and the clk side
# of the crossings to the pixel pins.
proc unit_of {name clock} {
  if {[regexp {^u_xbar\.g_row\\?\[(\d)\\?\]\.(lane_q|swap_q)} $name -> row]} {
    return row$row
  }
  if {[regexp {^u_xbar\.g_bank\\?\[(\d)\\?\]\.req_\w+} $name -> bank]} {
    return row[expr {$bank % 4}]
  }
  if {[regexp {^u_xbar\.g_lane\\?\[(\d)\\?\]\.(row_q|swap_q)} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^u_xbar\.g_port\\?\[(\d)\\?\]\.ret_data_q} $name -> port]} {
    return lane[expr {$port % 4}]
  }
  if {[regexp {^u_result\.(res_data|res_valid|res_last|skid_\w+|trailer_sent)} $name]} {
    return output
  }
  if {[string match u_result.* $name]} {
    return result
  }
  if {[string match u_readout.* $name]} {
    return readout
  }
  if {$clock eq "hclk"} {
    return host
  }
  if {[regexp {^u_(packer|frame|cdc_\w+|core_reset|ahb_reset_clk)\.} $name]} {
    return front
  }
  return ""
}

# Collect each unit with the logic that only it reads
# A cell in the fan-in cone of one unit's registers joins that unit, and cells shared by several
# units stay free. The placer's regions misjudge the fixed area inside them here (GPL-0304), so
# the floorplan only records each cell's unit and each unit's box, and global placement moves the
# cells there.
proc fanin_cone {inst depth found_name} {
  upvar 1 $found_name found
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[is_flop $source] || [[$source getMaster] isBlock] || [dict exists $found [$source getName]]} {
        continue
      }
      dict set found [$source getName] $source
      if {$depth > 0} {
        fanin_cone $source [expr {$depth - 1}] found
      }
    }
  }
}
set members {}
set owners {}
set output_deep {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set name [$inst getName]
  set area_name [unit_of $name [clock_port $inst]]
  if {$area_name eq ""} {
    continue
  }
  dict set members $area_name $name $inst
  set cone {}
  if {$area_name eq "output"} {
    fanin_cone $inst 1 cone
    fanin_cone $inst 12 output_deep
  } else {
    fanin_cone $inst 12 cone
  }
  dict for {cell_name cell} $cone {
    dict lappend owners $cell_name $area_name
  }
}

# Keep the ready logic with the output stage
# res_ready drives only the output stage's reload and move gates, which sit up to three levels up its
# registers' fan-in, beyond the stage's own cone. Left in the spine, they put the ready path across
# the die twice, so the port's whole fan-out up to the registers joins the output stage. Cells that
# other units read too stay free: the second pilot took the core reset mux, which every unit's resets
# hang on, to the east strip, and its inputs from the reset synchronizer then broke the slew limit.
set output_cone {}
dict for {cell_name areas} $owners {
  if {"output" in $areas && [llength [lsearch -all -inline -not -regexp $areas {^(output|result)$}]] == 0} {
    dict set output_cone $cell_name 1
  }
}
set ready_cells {}
set queue [list [[$block findBTerm res_ready] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_flop $inst] || [[$inst getMaster] isBlock] || \
        [dict exists $ready_cells [$inst getName]]} {
      continue
    }
    dict set ready_cells [$inst getName] 1
    dict set output_cone [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Leave the FIFO's read select in the result unit
# The output stage takes two levels of its registers' fan-in, which reach the last level of the
# 64-bit 16:1 read select. A cell of the stage with more than one input from outside it, seen through
# buffers, is that level and stays in the spine, so that 64 bits cross the macro field to the east
# strip and not the select's 256 inputs. The ready logic stays with the stage whatever it reads.
proc source_through_repeaters {net} {
  if {[llength [$net getBTerms]]} {
    return port:[[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        return [source_through_repeaters [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  return ""
}
set read_select 0
foreach cell_name [dict keys $output_cone] {
  set inst [$block findInst $cell_name]
  if {[is_repeater $inst] || [dict exists $ready_cells $cell_name]} {
    continue
  }
  set outside 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [source_through_repeaters [$iterm getNet]]
    if {$source eq "" || $source eq "port:res_ready"} {
      continue
    }
    if {[string match port:* $source]} {
      incr outside
    } elseif {![dict exists $output_cone [$source getName]] &&
        !([is_flop $source] && [unit_of [$source getName] [clock_port $source]] eq "output")} {
      incr outside
    }
  }
  if {$outside > 1} {
    dict unset output_cone $cell_name
    incr read_select
  }
}
dict for {cell_name cell} $output_deep {
  if {![dict exists $output_cone $cell_name]} {
    set areas [expr {[dict exists $owners $cell_name] ? [dict get $owners $cell_name] : {}}]
    dict set owners $cell_name [concat [lsearch -all -inline -not -exact $areas output] result]
  }
}
dict for {cell_name flag} $output_cone {
  dict set owners $cell_name output
}
puts "floorplan: [dict size $output_cone] cells join the output stage, $read_select cells of the read select stay in the spine"
dict for {cell_name areas} $owners {
  set areas [lsort -unique $areas]
  if {[llength $areas] == 1} {
    dict set members [lindex $areas 0] $cell_name [$block findInst $cell_name]
  }
}
set unit_cell_area {}
dict for {area_name cells} $members {
  set area 0.0
  dict for {cell_name cell} $cells {
    set master [$cell getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    odb::dbStringProperty_create $cell unit_area $area_name
  }
  dict set unit_cell_area $area_name $area
}

# Size the select areas for their buses
# A select area takes the whole height of its row or lane. Every row's select reads all four lanes'
# request buses (416 bits) and every lane's select all four rows' read data (256 bits), so the
# buses run the height of the spine inside these areas. At about two vertical tracks a micron
# (met2 and met4, derated) the row areas need 220 um and the lane areas 150 um, and the cells
# then fill under 10% of them. Row areas end 30 um short of the near column, clear of the e2
# registers, and hold the seeded e1 registers. Lane areas start at the lane halo and hold the
# seeded e5 registers.
set area_margin 10.0
set row_area_width 220.0
set lane_area_width 150.0
set unit_boxes {}
set lane_area_x1 $spine_x0
set row_area_x0 $near_x
dict for {area_name area} $unit_cell_area {
  if {![regexp {^(row|lane)(\d)$} $area_name -> kind index]} {
    continue
  }
  if {$kind eq "row"} {
    set y0 [expr {$row_y($index) - $area_margin}]
    set y1 [expr {$row_y($index) + $sram_height + $area_margin}]
    set x1 [expr {$near_x - 30.0}]
    set x0 [snap [expr {$x1 - max($row_area_width, $area / 0.3 / ($y1 - $y0))}] $site_width $core_x0 down]
    set row_area_x0 [expr {min($row_area_x0, $x0)}]
  } else {
    set y0 [expr {max($lane_y($index) - $area_margin, $core_y0)}]
    set y1 [expr {min($lane_y($index) + $lane_height + $area_margin, $core_y1)}]
    set x0 [expr {$spine_x0 + $halo}]
    set x1 [snap [expr {$x0 + max($lane_area_width, $area / 0.3 / ($y1 - $y0))}] $site_width $core_x0 up]
    set lane_area_x1 [expr {max($lane_area_x1, $x1)}]
  }
  dict set unit_boxes $area_name [list $x0 $y0 $x1 $y1]
}

# Size the front area beside the pixel pins
# The packer and the frame control feed every lane, so their area spans lanes 1 and 2 from the
# middle lane channel, east of the return selects.
set front_height [expr {1.2 * $lane_height}]
set x0 [expr {$lane_area_x1 + 5.0}]
set x1 [snap [expr {$x0 + max(100.0, [dict get $unit_cell_area front] / 0.3 / $front_height)}] $site_width $core_x0 up]
dict set unit_boxes front [list $x0 [expr {$west_centre - $front_height / 2.0}] $x1 [expr {$west_centre + $front_height / 2.0}]]
set front_x1 $x1

# Place the result FIFO, the readout and the host side
# The result FIFO takes the spine north of the front, from the return selects to the row selects,
# and the host side the same width at the south end toward the AHB pins. The readout takes the band
# between the front and the row selects, which carry its bank requests. The readout hands its four
# paths' records (about 440 bits) to the FIFO's merge: with the three stacked in one 209 um band,
# those bits crossed a 209 um edge and global route overflowed there. An east strip wide enough for
# them was tried first: the macro field blocks met1 to met3, so their wires to the spine crowded the
# channels between macro rows and global route overflowed by 114,363.
set front_box [dict get $unit_boxes front]
set band_x0 [expr {$front_x1 + 10.0}]
set band_x1 [expr {$row_area_x0 - 10.0}]
set wide_x0 [lindex $front_box 0]
set band_y0 [expr {$core_y0 + $area_margin}]
set band_y1 [expr {$core_y1 - $area_margin}]
set host_y1 [expr {$band_y0 + [dict get $unit_cell_area host] / 0.3 / ($band_x1 - $band_x0)}]
set result_y0 [expr {[lindex $front_box 3] + 10.0}]
dict set unit_boxes host [list $wide_x0 $band_y0 $band_x1 $host_y1]
dict set unit_boxes readout [list $band_x0 [expr {$host_y1 + 10.0}] $band_x1 [lindex $front_box 3]]
dict set unit_boxes result [list $wide_x0 $result_y0 $band_x1 $band_y1]

# Place the result output stage beside its pins
# res_ready enables the 128 data registers of the output and skid stages. With the stage in the
# spine, 2 mm from the pin, release 1.1 met the ready path only with useful-skew clock pads. The
# stage takes the first two levels of its registers' fan-in along, and the 64 bits of the FIFO's
# read select cross the macro field to it, as the result data bits did to their pins before.
dict set unit_boxes output [list [expr {$far_x1 + $halo}] [expr {$core_mid + 40}] [expr {$core_x1 - 2.0}] \
  [expr {$core_y1 - 80}]]

# Record the unit areas
dict for {area_name box} $unit_boxes {
  lassign $box x0 y0 x1 y1
  odb::dbStringProperty_create $block unit_area_$area_name $box
  puts [format "floorplan: unit area %s holds %d cells, %.0f um2, in %.0f x %.0f um at (%.0f, %.0f), %.0f%% utilization" \
    $area_name [dict size [dict get $members $area_name]] [dict get $unit_cell_area $area_name] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 \
    [expr {100.0 * [dict get $unit_cell_area $area_name] / (($x1 - $x0) * ($y1 - $y0))}]]
}

dict for {station count} $station_counts {
  puts "floorplan: $count $station registers seeded beside their pins"
}

write_db $build_dir/floorplan.odb
puts "floorplan: wrote $build_dir/floorplan.odb"
