# Flat timing across the top and the lanes

set label "flat-timing $::env(FLAT_MODE) $::env(FLAT_CORNER)"
source scripts/checks/flat_design.tcl
set checks $::env(FLAT_CHECKS)
set report $::env(FLAT_REPORT)

# Find the mean clock arrival at each lane's registers
# Each register counts midway between its early and late arrival, as the port budgets count. Arrivals
# are read from the timing graph, because this OpenSTA crashes on the pin's arrival property.
proc lane_clock_means {lanes} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^(u_lane\d)/} [get_full_name $pin] -> lane] || $lane ni $lanes} {
      continue
    }
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk \^ \(clock (?:prop|ideal)\)} [$path tag]]} {
          lappend times [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock clk] time rise]}]]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      dict lappend arrivals $lane [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    }
  }
  set means [dict create]
  dict for {lane times} $arrivals {
    set total 0.0
    foreach time $times {
      set total [expr {$total + $time}]
    }
    dict set means $lane [expr {$total / [llength $times]}]
  }
  return $means
}

# Find where a path crosses a lane boundary
# The boundary arrival is read at the first lane pin of an input path and the last of an output
# path, so the net that crosses the boundary counts outside the lane.
proc boundary_point {path lane side} {
  set boundary {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[string match "$lane/*" $name]} {
      set boundary [list $name [get_property $point arrival]]
      if {$side eq "in"} {
        break
      }
    }
  }
  return $boundary
}

# Report worst and total negative slack
set channel [open $report w]
puts $channel $run_line
set negative 0
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "$label: FAIL, no $check path found"
    exit 1
  }
  set worst_path [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst_path slack]} {
      set worst_path $path
    }
  }
  set worst [get_property $worst_path slack]

  # Read names now, as the next search frees these paths
  set worst_ends "[get_full_name [get_property $worst_path startpoint]] ->\
    [get_full_name [get_property $worst_path endpoint]]"
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts [format "%s: %-5s WNS %8.3f ns  TNS %9.3f ns  failing endpoints %d" $label $check $worst $total $failing]
  puts "$label:   worst $worst_ends"
  if {$worst < 0.0} {
    incr negative
  }
  puts $channel "== $check, worst paths"
  close $channel
  report_checks -path_delay $delay -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
  set channel [open $report a]

  # Find the worst paths that cross a lane boundary
  set crossing {}
  foreach lane $lanes {
    foreach path [find_timing_paths -path_delay $delay -through [get_pins $lane/*] -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack] {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      set from_lane [string match "$lane/*" $from]
      set to_lane [string match "$lane/*" $to]
      if {$from_lane != $to_lane} {
        lappend crossing [list [get_property $path slack] $from $to]
      }
    }
  }
  if {![llength $crossing]} {
    puts "$label: FAIL, no $check path crosses a lane boundary, so the lanes are not linked"
    exit 1
  }
  set crossing [lsort -real -index 0 $crossing]
  puts "$label: worst $check paths across a lane boundary"
  foreach entry [lrange $crossing 0 4] {
    lassign $entry slack from to
    puts [format "%s:   %8.3f ns  %s -> %s" $label $slack $from $to]
  }
  puts $channel "== $check, worst paths across a lane boundary"
  foreach entry [lrange $crossing 0 19] {
    puts $channel [format "%8.3f ns  %s -> %s" {*}$entry]
  }

  # Report the worst path into and out of each lane
  if {![info exists lane_clock]} {
    set lane_clock [lane_clock_means $lanes]
  }
  puts $channel "== $check, worst path into and out of each lane"
  puts $channel [format "%-8s %-4s %8s %8s %8s  %s" lane side slack boundary "lane clk" "boundary pin  start -> end"]
  foreach lane $lanes {
    foreach side {in out} {
      set direction [expr {$side eq "in" ? "input" : "output"}]
      set worst_entry ""
      foreach path [find_timing_paths -path_delay $delay -through [get_pins -filter "direction == $direction" $lane/*] \
          -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        if {[string match "$lane/*" $from] != ($side eq "out") || [string match "$lane/*" $to] != ($side eq "in")} {
          continue
        }
        set slack [get_property $path slack]
        if {$worst_entry ne "" && $slack >= [lindex $worst_entry 0]} {
          continue
        }
        set boundary [boundary_point $path $lane $side]
        set worst_entry [list $slack {*}$boundary $from $to]
      }
      if {[llength $worst_entry] != 5 || ![dict exists $lane_clock $lane]} {
        puts $channel [format "%-8s %-4s none" $lane $side]
        continue
      }
      lassign $worst_entry slack pin arrival from to
      puts $channel [format "%-8s %-4s %8.3f %8.3f %8.3f  %s  %s -> %s" $lane $side $slack $arrival \
        [dict get $lane_clock $lane] $pin $from $to]
    }
  }

  # Report the worst path through each lane pin
  # The port budgets hold for every pin, and the worst path into a lane need not be the one that
  # takes longest outside it, so each pin's own worst path is listed for the budget tables.
  puts $channel "== $check, worst path through each lane pin"
  puts $channel [format "%-8s %-4s %8s %8s %8s  %s" lane side slack boundary "lane clk" "lane pin  boundary pin  start -> end"]
  set pins_listed 0
  set pins_idle 0
  foreach lane $lanes {
    foreach side {in out} {
      set direction [expr {$side eq "in" ? "input" : "output"}]
      foreach lane_pin [get_pins -filter "direction == $direction" $lane/*] {
        set lane_pin_name [get_full_name $lane_pin]
        if {$lane_pin_name eq "$lane/clk"} {
          continue
        }
        set path [lindex [find_timing_paths -path_delay $delay -through $lane_pin -group_path_count 1 \
          -endpoint_path_count 1] 0]

        # Say why a pin has no path
        # The logic values sit on the leaf pins of the net inside the lane, not on the lane pin.
        if {$path eq ""} {
          set inside [get_pins -quiet -of_objects [[$lane_pin term] net]]
          set outside {}
          foreach net [get_nets -quiet -of_objects $lane_pin] {
            set outside [get_pins -quiet -of_objects $net]
          }
          set values [lsort -unique [lmap leaf $inside {sta::pin_sim_logic_value $leaf}]]
          set loads {}
          foreach leaf [expr {$side eq "in" ? $inside : $outside}] {
            if {[get_property $leaf direction] eq "input"} {
              lappend loads $leaf
            }
          }
          if {[llength $values] == 1 && $values in {0 1}} {
            set reason "constant $values"
          } elseif {![llength $loads]} {
            set reason unloaded
          } else {
            set reason "no path"
          }
          puts $channel [format "%-8s %-4s none  %s  %s" $lane $side $lane_pin_name $reason]
          incr pins_idle
          continue
        }
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set boundary [boundary_point $path $lane $side]
        if {[llength $boundary] != 2 || [string match "$lane/*" $from] != ($side eq "out") ||
            [string match "$lane/*" $to] != ($side eq "in")} {
          puts $channel [format "%-8s %-4s none  %s  no crossing path" $lane $side $lane_pin_name]
          incr pins_idle
          continue
        }
        lassign $boundary pin arrival
        puts $channel [format "%-8s %-4s %8.3f %8.3f %8.3f  %s  %s  %s -> %s" $lane $side \
          [get_property $path slack] $arrival [dict get $lane_clock $lane] $lane_pin_name $pin $from $to]
        incr pins_listed
      }
    }
  }
  puts "$label: worst $check path listed for $pins_listed lane pins, $pins_idle without one"
}
close $channel
puts "$label: paths in $report"

if {$negative} {
  puts "$label: FAIL, negative slack"
  exit 1
}
puts "$label: no negative slack"
