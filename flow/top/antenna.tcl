# Top antenna ECO

source flow/top/views.tcl
read_db $build_dir/eco.odb
apply_kit_settings
set block [ord::get_db_block]
set start [clock seconds]
set_thread_count 8
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_global_routing_layer_adjustment met5 0.05
set_placement_padding -masters $tie_cell -left 1 -right 1

# Read the gates over the ratio from an antenna report
proc violated_pins {report_file count} {
  set channel [open $report_file]
  set violated {}
  set net_name ""
  set pin_name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
      dict set violated $net_name {}
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match "*VIOLATED*" $line] && $pin_name ne ""} {
      dict set violated $net_name $pin_name 1
    }
  }
  close $channel
  if {[dict size $violated] != $count} {
    error "antenna: read [dict size $violated] nets from $report_file, where check_antennas counted $count"
  }
  return $violated
}

# Find an object of the database by a reported name
# The report escapes brackets where the database may not.
proc find_reported {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "antenna: no [string tolower $kind] $name in the database"
}

# Place diodes beside the gates over the ratio, then route again
# Rounds of repair_antennas on this top put about 2,000 diodes in at a time (2.7 for each gate), and
# each detailed route after them started again from 24,000 to 39,000 violations and left new nets over
# the ratio (502, 175 and 91 nets in three rounds). One diode beside each gate over the ratio, with
# every other cell locked, changes far fewer wires.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set added 0
for {set round 1} {$round <= 8} {incr round} {
  set antenna_nets [check_antennas -report_file $report_dir/antenna_round.rpt]
  puts "antenna: $antenna_nets nets over the ratio before round $round"
  if {$antenna_nets == 0} {
    break
  }
  set violated [violated_pins $report_dir/antenna_round.rpt $antenna_nets]

  # Add one diode beside each gate
  global_route -start_incremental -allow_congestion
  set new_diodes {}
  dict for {net_name pins} $violated {
    set net [find_reported Net $net_name]
    foreach pin_name [dict keys $pins] {
      set slash [string last / $pin_name]
      set gate [find_reported Inst [string range $pin_name 0 [expr {$slash - 1}]]]
      set iterm [$gate findITerm [string map {\\ {}} [string range $pin_name [expr {$slash + 1}] end]]]
      if {$iterm eq "NULL"} {
        error "antenna: no pin for the reported pin $pin_name"
      }
      lassign [$iterm getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master antenna_diode_$added]
      incr added
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend new_diodes $diode
    }
  }
  global_connect

  # Legalize the new diodes only
  set fresh {}
  foreach diode $new_diodes {
    dict set fresh $diode 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
  puts "antenna: round $round placed [llength $new_diodes] diodes"
  detailed_route -verbose 1 -droute_end_iter 24 -output_drc $report_dir/antenna_drc.rpt
}

# Report what is left
set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_nets > 0} {
  puts "antenna: MISS, $antenna_nets nets over the ratio, see $report_dir/antenna.rpt"
} else {
  puts "antenna: no net over the ratio"
}
if {$added == 0} {
  puts "antenna: no diode added, the ECO's route stands"
  set markers 0
} else {
  set channel [open $report_dir/antenna_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$markers > 0} {
  puts "antenna: MISS, $markers DRC markers, see $report_dir/antenna_drc.rpt"
} else {
  puts "antenna: no DRC markers"
}
write_db $build_dir/antenna.odb
puts "antenna: wrote $build_dir/antenna.odb with $added diodes in [expr {[clock seconds] - $start}] s"
