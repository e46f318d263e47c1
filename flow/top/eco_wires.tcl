# Routing helper of the ECO stages that route only changed nets

# Take up the wires of the nets with a non-default rule
# A round that kept them stopped in its router's last step with DRT-0206 (pins not visited on
# north_lanes9693_net and lane_trunk9695_net, lane clock trunks): the router reads the kept wires
# without their rule. Routed again from their guides, as the whole-top routes did, they keep it.
proc take_up_ruled_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  puts "eco: took up the wires of $count nets with a non-default rule"
}
