# Helpers of the ECO stages

source flow/top/lane_budgets.tcl

# Read a routed database with each corner's extracted parasitics, then the constraints
# Nets named like an instance are renamed as the extraction did, so that the parasitics find them.
# The lane outputs are held to their budgets with 0.1 ns of margin, as the earlier stages held them
# with 0.3 ns.
proc open_eco_database {database spef_name} {
  global build_dir corners
  read_db $database
  apply_kit_settings
  rename_clashing_nets
  foreach corner $corners {
    read_spef -corner $corner $build_dir/eco/${spef_name}_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints constraints/lpe_top/func.sdc
  hold_lane_budgets 0.1
}

# Report setup and hold slack at every corner
proc report_slack_before {stage} {
  global corners
  foreach corner $corners {
    lassign [scene_slack $corner max] setup_wns setup_tns
    lassign [scene_slack $corner min] hold_wns hold_tns
    puts [format "%s: before, %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage \
      $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
}

# Legalize the given cells with every other placed cell locked, and return the locked cells
proc legalize_only {block insts} {
  set given {}
  foreach inst $insts {
    dict set given $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $given $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $locked
}

# Take up the wires of every signal net, keeping the guides
proc take_up_signal_wires {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Count the markers in a router report
proc count_markers {report} {
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Take up the wires of the nets on the given cells, keeping the guides
proc take_up_changed_wires {block insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: took up the wires of [dict size $nets] nets on [llength $insts] new cells"
}
