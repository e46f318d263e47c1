# Clock insertion delay, skew and tree slew, flat

set label "clock-check $::env(FLAT_MODE) $::env(FLAT_CORNER)"
source scripts/checks/flat_design.tcl
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set report $::env(CLOCK_REPORT)

# Find a clock-path slew limit in the top's or the lane's SDC
set slew_limit ""
foreach file [list $sdc_dir/$mode.sdc constraints/lpe_lane/$mode.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]
        && [regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} {
      puts "$label: $file limits clock-path slew to $value ns"
      set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    }
  }
  close $handle
}
if {$slew_limit eq ""} {
  puts "$label: no SDC sets set_max_transition -clock_path, so tree slew is reported and not judged"
}

# Find the latest rising arrival of a clock at a pin, in ns
# Arrivals are read from the timing graph, because this OpenSTA crashes on the pin's arrival property.
proc late_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Walk each clock tree from its port
# Wire and combinational arcs are followed, so buffers, inverters, gates and muxes are all passed, and
# the walk stops at register and macro clock pins.
proc clock_tree {port} {
  set tree {}
  set sinks {}
  set queue [list [sta::get_port_pin [get_ports $port]]]
  set seen [dict create]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend tree $pin
    if {$name ne $port && [get_property $pin is_register_clock]} {
      lappend sinks $pin
      continue
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational}} {
          lappend queue [$edge to_pin]
        }
      }
      $edges finish
    }
  }
  return [list $tree $sinks]
}

# Find arrivals everywhere before reading them
sta::worst_slack_cmd max

set channel [open $report w]
puts $channel $run_line
set misses 0

# Measure insertion delay and skew per clock
foreach clock {clk hclk} {
  lassign [clock_tree $clock] tree sinks
  if {![[sta::find_clock $clock] is_propagated]} {
    puts "$label: FAIL, $clock is ideal because no tree is built, so nothing was measured"
    incr misses
    continue
  }
  set arrivals {}
  set unreached 0
  foreach pin $sinks {
    set time [late_arrival $pin $clock]
    if {$time eq ""} {
      incr unreached
      continue
    }
    lappend arrivals [list [get_full_name $pin] $time]
  }
  set passed [expr {[llength $tree] - [llength $sinks]}]
  puts "$label: $clock reaches [llength $sinks] clock pins through $passed tree pins"
  if {![llength $arrivals] || $unreached} {
    puts "$label: FAIL, $unreached of [llength $sinks] $clock clock pins have no arrival"
    incr misses
    continue
  }
  set times [lmap entry $arrivals {lindex $entry 1}]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %-4s insertion %.3f to %.3f ns, skew %.3f ns" $label $clock $earliest $latest $skew]
  if {$latest == 0.0} {
    puts "$label: FAIL, every $clock arrival is zero, so the clocks are ideal and nothing was measured"
    incr misses
    continue
  }
  if {$latest > $max_insertion} {
    puts [format "%s: FAIL, %s insertion %.3f ns is over %.1f ns" $label $clock $latest $max_insertion]
    incr misses
  }
  if {$skew > $max_skew} {
    puts [format "%s: FAIL, %s skew %.3f ns is over %.1f ns" $label $clock $skew $max_skew]
    incr misses
  }

  # Group the clock pins by lane, by bank and the rest of the top
  set groups [dict create]
  foreach entry $arrivals {
    lassign $entry name time
    set group "other top"
    if {[regexp {^u_lane\d} $name lane]} {
      set group $lane
    } elseif {[regexp {^(u_bank\d)\.u_ram\.u_macro/(clk\d)$} $name -> bank pin]} {
      set group "$bank $pin"
    } elseif {[regexp {^u_bank\d} $name bank]} {
      set group "$bank station"
    }
    dict lappend groups $group $time
  }
  # Require every SRAM clock pin and every lane on the core clock
  if {$clock eq "clk"} {
    set macro_pins [llength [lsearch -all -regexp [dict keys $groups] {^u_bank\d clk\d$}]]
    set lane_groups [llength [lsearch -all -regexp [dict keys $groups] {^u_lane\d$}]]
    if {$macro_pins != 16 || $lane_groups != 4} {
      puts "$label: FAIL, clk reaches $macro_pins of 16 SRAM clock pins and $lane_groups of 4 lanes"
      incr misses
    }
  }

  puts $channel "== $clock at $::env(FLAT_CORNER), mode $::env(FLAT_MODE)"
  puts $channel [format "%-18s %6s %10s %10s %10s" group pins earliest latest spread]
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set line [format "%-18s %6d %10.3f %10.3f %10.3f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $channel $line
    if {$clock eq "clk" && [regexp {^u_(lane|bank)} $group]} {
      puts "$label:   $line"
    }
  }

  # Read the slew at every pin of the tree
  # The worst pin and the count over the limit are also given apart for the pins inside the lanes and
  # the pins of the top, since each level builds its own tree.
  set worst 0.0
  set over 0
  set part_worst [dict create top 0.0 lanes 0.0]
  set part_over [dict create top 0 lanes 0]
  set part_pin [dict create top "" lanes ""]
  foreach pin $tree {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    set part [expr {[regexp {^u_lane\d/} [get_full_name $pin]] ? "lanes" : "top"}]
    if {$slew > [dict get $part_worst $part]} {
      dict set part_worst $part $slew
      dict set part_pin $part [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
      dict incr part_over $part
      if {$over <= 20} {
        puts $channel [format "slew over the limit: %s %.3f ns" [get_full_name $pin] $slew]
      }
    }
  }
  puts [format "%s: %-4s tree slew at most %.3f ns over %d pins" $label $clock $worst [llength $tree]]
  foreach part {top lanes} {
    if {[dict get $part_pin $part] ne ""} {
      puts [format "%s: %-4s tree slew in the %s at most %.3f ns at %s, %d pins over the limit" $label $clock $part \
        [dict get $part_worst $part] [dict get $part_pin $part] [dict get $part_over $part]]
    }
  }
  if {$slew_limit ne ""} {
    if {$worst == 0.0} {
      puts "$label: FAIL, every $clock tree slew is zero, so nothing was measured"
      incr misses
    } elseif {$over} {
      puts [format "%s: FAIL, %d %s tree pins over the %.3f ns clock-path limit" $label $over $clock $slew_limit]
      incr misses
    }
  }
}
close $channel
puts "$label: groups in $report"

if {$misses} {
  puts "$label: FAIL, $misses misses"
  exit 1
}
puts "$label: insertion delay and skew within limits"
