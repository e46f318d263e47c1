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
