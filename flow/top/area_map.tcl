# Top unit area map

set build_dir $::env(TOP_BUILD)
read_db $build_dir/place.odb
set block [ord::get_db_block]

# Scale the die to 800 px
set die [$block getDieArea]
set scale [expr {800.0 / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]
proc pixel_box {box} {
  global scale die
  set x0 [expr {[$box xMin] * $scale}]
  set x1 [expr {[$box xMax] * $scale}]
  set y0 [expr {([$die yMax] - [$box yMax]) * $scale}]
  set y1 [expr {([$die yMax] - [$box yMin]) * $scale}]
  return [format "%.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1]
}

# Draw the macros in grey
set mvg [open $build_dir/area_map.mvg w]
puts $mvg "viewbox 0 0 800 $height"
puts $mvg "fill black rectangle 0,0 800,$height"
puts $mvg "fill #505050"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $mvg "rectangle [pixel_box [$inst getBBox]]"
  }
}

# Draw each unit's cells in its colour
# Free cells and repair buffers are drawn dim.
set colours {row #ff4040 lane #40c0ff front #40ff40 result #ffff40 readout #ff40ff host #ff9020}
set counts {}
set area_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set property [odb::dbStringProperty_find $inst unit_area]
  if {$property eq "NULL"} {
    puts $mvg "fill #707070 rectangle [pixel_box [$inst getBBox]]"
    dict incr counts free
    continue
  }
  dict set area_names [$property getValue] 1
  regexp {^([a-z]+)} [$property getValue] -> kind
  puts $mvg "fill [dict get $colours $kind] rectangle [pixel_box [$inst getBBox]]"
  dict incr counts $kind
}

# Outline the areas
puts $mvg "fill none stroke white stroke-width 1"
foreach area_name [dict keys $area_names] {
  lassign [[odb::dbStringProperty_find $block unit_area_$area_name] getValue] x0 y0 x1 y1
  set box [odb::Rect]
  $box init [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  puts $mvg "rectangle [pixel_box $box]"
}
close $mvg
dict for {kind count} $counts {
  puts "area_map: $count cells of $kind units"
}
exec convert mvg:$build_dir/area_map.mvg $build_dir/area_map.png
puts "area_map: wrote $build_dir/area_map.png, row selects red, lane selects blue, front green, result FIFO yellow, readout magenta, host orange"
