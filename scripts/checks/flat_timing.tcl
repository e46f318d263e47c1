# Flat timing across the top and the lanes

set label "flat-timing $::env(FLAT_MODE) $::env(FLAT_CORNER)"
source scripts/checks/flat_design.tcl
set checks $::env(FLAT_CHECKS)
set report $::env(FLAT_REPORT)

# Report worst and total negative slack
set channel [open $report w]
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
}
close $channel
puts "$label: paths in $report"

if {$negative} {
  puts "$label: FAIL, negative slack"
  exit 1
}
puts "$label: no negative slack"
