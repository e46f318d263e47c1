# Routing helpers of the ECO stages that route only changed nets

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

# Route the nets on the given cells, and the other nets given, again over the kept wires, and count the markers
proc route_changed_nets {block insts drc_report {other_nets {}}} {
  take_up_changed_wires $block $insts
  foreach net $other_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  take_up_ruled_wires $block
  if {[catch {detailed_route -verbose 1 -droute_end_iter 24 -output_drc $drc_report} message]} {
    # A pin beside the new cells can lose its access points (DRT-1231): on release 1.1's first
    # antenna round, with 1,610 new diodes, a flop's RESET_B pin that no change touched stopped the
    # router. The wires of every net on the cells within 3 um of a new cell are taken up, and the
    # route runs once more.
    if {![string match "*DRT-1231*" $message]} {
      error $message
    }
    set near {}
    set margin [ord::microns_to_dbu 3]
    set bin [ord::microns_to_dbu 20]
    set bins {}
    foreach inst $insts {
      set box [$inst getBBox]
      dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $box
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set bx [expr {[$box xMin] / $bin}]
      set by [expr {[$box yMin] / $bin}]
      set hit 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {$hit || ![dict exists $bins "[expr {$bx + $dx}],[expr {$by + $dy}]"]} {
            continue
          }
          foreach other [dict get $bins "[expr {$bx + $dx}],[expr {$by + $dy}]"] {
            if {[$box xMax] + $margin >= [$other xMin] && [$box xMin] - $margin <= [$other xMax] &&
                [$box yMax] + $margin >= [$other yMin] && [$box yMin] - $margin <= [$other yMax]} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        lappend near $inst
      }
    }
    puts "eco: detailed route stopped with DRT-1231; routing again with the nets of [llength $near] cells near the new ones"
    take_up_changed_wires $block $near
    detailed_route -verbose 1 -droute_end_iter 24 -output_drc $drc_report
  }
  return [count_markers $drc_report]
}
