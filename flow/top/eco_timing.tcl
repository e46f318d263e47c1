# Top timing of one mode and corner

set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set design $::env(TOP_DB)
set session_corners [list $corner]
source flow/common/session.tcl
set build_dir $::env(TOP_BUILD)
set eco_dir $build_dir/eco

# Read the SRAM and lane views of this corner
# The SRAM has a typical view only, and it stands for every corner.
read_liberty -corner $corner $sram_lib
read_liberty -corner $corner [file join [file dirname $::env(LANE_LEF)] lpe_lane_$corner.lib]
read_db $build_dir/$design.odb
set block [ord::get_db_block]

# Rename nets as the extraction did
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# Read the parasitics ahead of the constraints
# The port budgets count from the register nearest the mean clock arrival, and that register is
# chosen on the annotated tree.
read_spef -corner $corner $eco_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_constraints constraints/lpe_top/$mode.sdc

# Sort every endpoint's worst path by check
set kinds {setup output_setup recovery hold output_hold removal}
foreach kind $kinds {
  set worst($kind) ""
  set total($kind) 0.0
  set misses($kind) 0
  set ends($kind) 0
  set worst_pin($kind) ""
}
set miss_file [open $eco_dir/${design}_${mode}_${corner}_misses.txt w]
foreach min_max {max min} {
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1] {
    set role [$path_end check_role]
    if {[$path_end is_output_delay]} {
      set kind [expr {$min_max eq "max" ? "output_setup" : "output_hold"}]
    } elseif {$role in {recovery removal}} {
      set kind $role
    } else {
      set kind [expr {$min_max eq "max" ? "setup" : "hold"}]
    }
    set slack [expr {[$path_end slack] * 1e9}]
    set pin [get_full_name [$path_end pin]]
    incr ends($kind)
    if {$worst($kind) eq "" || $slack < $worst($kind)} {
      set worst($kind) $slack
      set worst_pin($kind) $pin
    }
    if {$slack < 0} {
      set total($kind) [expr {$total($kind) + $slack}]
      incr misses($kind)
      puts $miss_file [format "%s %.4f %s" $kind $slack $pin]
    }
  }
}
close $miss_file

# Write and print the figures
set figure_file [open $eco_dir/${design}_${mode}_${corner}.txt w]
foreach kind $kinds {
  if {$worst($kind) eq ""} {
    puts "eco_timing: $design $mode $corner $kind has no endpoints"
    continue
  }
  puts $figure_file [format "%s %.4f %.4f %d %d" $kind $worst($kind) $total($kind) $misses($kind) $ends($kind)]
  puts [format "eco_timing: %s %s %s %-12s WNS %8.3f ns, TNS %9.3f ns, %d of %d endpoints miss, worst at %s" \
    $design $mode $corner $kind $worst($kind) $total($kind) $misses($kind) $ends($kind) $worst_pin($kind)]
}
close $figure_file
if {$ends(setup) == 0 || $ends(hold) == 0} {
  error "eco_timing: $design $mode $corner has no register endpoints"
}

# Compare with the figures before the change
# The change may not take a setup or recovery WNS below zero or below its earlier miss, nor make a
# TNS worse, by more than 5 ps at any corner. Hold and removal misses left over are printed.
if {[info exists ::env(TOP_BEFORE)]} {
  set before_file $eco_dir/$::env(TOP_BEFORE)_${mode}_${corner}.txt
  set channel [open $before_file]
  set worse {}
  while {[gets $channel line] >= 0} {
    lassign $line kind before_worst before_total before_misses
    if {![info exists worst($kind)] || $worst($kind) eq ""} {
      error "eco_timing: $kind has endpoints in $before_file but none now"
    }
    puts [format "eco_timing: %s %s %-12s WNS %8.3f -> %8.3f ns, TNS %9.3f -> %9.3f ns, misses %d -> %d" \
      $mode $corner $kind $before_worst $worst($kind) $before_total $total($kind) $before_misses $misses($kind)]
    if {$kind in {setup output_setup recovery} && ($worst($kind) < min($before_worst, 0.0) - 0.005 ||
        $total($kind) < $before_total - 0.005)} {
      lappend worse $kind
    }
  }
  close $channel
  foreach kind {hold output_hold removal} {
    if {$misses($kind) > 0} {
      puts "eco_timing: MISS, $mode $corner $kind WNS [format %.3f $worst($kind)] ns at $worst_pin($kind)"
    }
  }
  if {[llength $worse]} {
    error "eco_timing: $mode $corner [join $worse {, }] got worse than before the change"
  }
}
