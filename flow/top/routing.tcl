# Top routing settings

# Set layers and derating
# Signals may use met1 to met5, clocks met2 to met5. Power straps on met4 and met5 are already
# obstructions. The lower layers are derated more because cell pins and rails crowd them, but less
# than in the lane, since the spine is short of tracks and the detailed router can use what global
# routing leaves. With clocks on met3 to met5 alone, every vertical clock wire took met4, and the tree
# of release 1.1, with leaves of 16 registers, overflowed the first global route by 78, 53 of it on
# met4 in the spine; on met2 to met5 the same placement overflowed by 17 (release 1.0: 23).
proc set_top_routing_layers {} {
  set_routing_layers -signal met1-met5 -clock met2-met5
  set_global_routing_layer_adjustment met1 0.3
  set_global_routing_layer_adjustment met2 0.25
  set_global_routing_layer_adjustment met3 0.05
  set_global_routing_layer_adjustment met4 0.05
  set_global_routing_layer_adjustment met5 0.05

  # Free met1 and met3 in the strips between the SRAM columns and the core's north and south edges
  # The first global route of release 1.1 overflowed by 17, all on met1 to met3 in the strip above
  # the top SRAM row, where the buses of the top banks cross the near column east and west. The strip
  # holds no macro pins and few cells (taps, fill and some repeaters on release 1.0's layout), so
  # the derating that stands for pin crowding on met1 and met3 elsewhere is lifted there.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_name} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] x0 x1 low high
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  if {$x0 eq ""} {
    error "set_top_routing_layers: no SRAM found for the edge strips"
  }
  foreach {y0 y1} [list $high [$core yMax] [$core yMin] $low] {
    if {$y1 <= $y0} {
      continue
    }
    set region [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]
    foreach layer {met1 met3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.0
    }
  }
}

# Count the nets that carry a non-default rule
proc count_ruled_nets {block} {
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr ruled
    }
  }
  return $ruled
}
