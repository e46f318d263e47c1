# Hand-off SDC check

package require json

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_file $::env(HANDOFF_SDC)
set spef_file $::env(HANDOFF_SPEF)
set report_file $::env(HANDOFF_SIGNOFF_REPORT)
set signoff_sdc $::env(HANDOFF_SIGNOFF_SDC)
set tolerance_ps $::env(HANDOFF_TOLERANCE_PS)
set result_file $::env(HANDOFF_RESULT)
set label "$design $mode $corner"
file delete $result_file
set problems {}

# Stop at once where nothing further can be judged
proc fail {message} {
  puts "handoff-sdc-check: FAIL, $::label: $message"
  exit 1
}

# Note a problem and go on
proc problem {message} {
  puts "handoff-sdc-check: problem, $::label: $message"
  lappend ::problems $message
}

# Run a step with its messages captured
# The messages are printed as well, and the step's warnings are returned.
proc warnings_of {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail $message
  }
  return [lsearch -all -inline -regexp [split $text \n] {^Warning}]
}

# Read an SDC as comparable lines
# Continued lines are joined, comments dropped and reference pins named alike, because sign-off
# chooses a reference pin in each corner's session and the hand-off SDC one for all corners.
proc sdc_lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text { } text
  set lines {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin REFERENCE} line
    lappend lines $line
  }
  return [lsort $lines]
}

# Check the inputs
foreach file [concat $::env(HANDOFF_LIBS) [list $::env(HANDOFF_NETLIST) $spef_file $sdc_file $report_file $signoff_sdc]] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $sdc_text] || [string match */opt/signoff* $sdc_text]} {
  fail "$sdc_file sources a file"
}

# Read the views
# A cell without a timing view is linked as a black box, which is taken only where no pin of it is
# connected (fill and tap cells).
set view_warnings [warnings_of {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $design
}]
foreach warning $view_warnings {
  if {![regexp {module \S+ not found\. Creating black box} $warning]} {
    problem "reading the views: $warning"
  }
}
set physical {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      fail "[get_full_name $instance] ([get_property $instance ref_name]) has no timing view and is connected"
    }
  }
  $pins finish
  dict incr physical [get_property $instance ref_name]
}
puts "handoff-sdc-check: linked $design, physical cells without timing view: $physical"

# Read the hand-off SDC
set unmatched [warnings_of {
  read_sdc $sdc_file
}]
foreach warning $unmatched {
  problem "reading $sdc_file: $warning"
}
if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
  fail "the session holds the sign-off helper"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    problem "$sdc_file leaves [get_name $clock] ideal"
  }
}
if {![llength $unmatched]} {
  puts "handoff-sdc-check: read $sdc_file, every name matched"
}

# Compare the constraints as read with sign-off's
# Sign-off writes them in femtofarads.
set_cmd_units -capacitance fF
set effective_sdc [file rootname $result_file].sdc
write_sdc -no_timestamp -digits 6 $effective_sdc
set plain [sdc_lines $effective_sdc]
set signoff [sdc_lines $signoff_sdc]
set missing [lmap line $signoff { if {[lsearch -sorted -exact $plain $line] >= 0} continue; set line }]
set added [lmap line $plain { if {[lsearch -sorted -exact $signoff $line] >= 0} continue; set line }]
if {[llength $missing] || [llength $added]} {
  foreach line [lrange $missing 0 4] {
    puts "handoff-sdc-check: only in sign-off's: $line"
  }
  foreach line [lrange $added 0 4] {
    puts "handoff-sdc-check: only in the hand-off's: $line"
  }
  problem "the constraints as read differ from $signoff_sdc in [llength $missing] and [llength $added] lines"
} else {
  puts "handoff-sdc-check: the [llength $plain] constraints as read equal sign-off's, reference pins aside"
}

# Time as sign-off does
# On-chip variation, with recovery and removal counted into setup and hold, and clock gating checks.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics
set spef_warnings [warnings_of {
  read_spef $spef_file
}]
foreach warning $spef_warnings {
  problem "reading $spef_file: $warning"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read report_parasitic_annotation: [string range $annotation 0 200]"
}

# Find every loaded net annotated
# Unused inputs and the outputs of dummy clock loads drive no wire, so the SPEF has no net for them.
set listed [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1] \n] 0 end-1]
if {[llength $listed] != $unannotated} {
  fail "report_parasitic_annotation lists [llength $listed] of $unannotated unannotated drivers"
}
set loaded {}
foreach name $listed {
  set name [string trim $name]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {\\ {}} $name]]
  }
  if {$pin eq "NULL"} {
    fail "cannot find the unannotated driver $name"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] + $partial > 0} {
  problem "[llength $loaded] loaded nets without parasitics (first [lindex $loaded 0]) and $partial partially annotated"
} else {
  puts "handoff-sdc-check: read $spef_file, every loaded net annotated ($unannotated drivers load nothing)"
}

# Check that every endpoint is constrained
# An input may go without an input delay only where a set_max_delay starts from it, as the
# asynchronous resets do in the functional mode.
set bounded {}
foreach {match patterns} [regexp -all -inline -line {^set_max_delay .*-from \[get_ports \{([^\}]*)\}\]} $sdc_text] {
  lappend bounded {*}$patterns
}
set clean 1
foreach issue [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $issue 1 end]
  if {[string match "*input ports missing set_input_delay*" [lindex $issue 0]]} {
    set objects [lmap port $objects {
      if {[lsearch -exact [lmap pattern $bounded { string match $pattern $port }] 1] >= 0} continue
      set port
    }]
    if {![llength $objects]} {
      puts "handoff-sdc-check: note, [lrange $issue 1 end] have no input delay and are bounded by set_max_delay"
      continue
    }
  }
  problem "check_setup: [lindex $issue 0] [lrange $objects 0 9]"
  set clean 0
}
if {$clean} {
  puts "handoff-sdc-check: check_setup clean, no unconstrained endpoint"
}

# Find the worst setup and hold
# Hold counts removal in, as sign-off's does.
set figures {}
foreach {side check} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    fail "no $check slack ($slack)"
  }
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  dict set figures $check [list [expr {$slack * 1e9}] [get_full_name [$path pin]] [$path check_role]]
}

# Compare the slack with sign-off's
set channel [open $report_file]
set failed [catch {json::json2dict [read $channel]} report]
close $channel
if {$failed} {
  fail "cannot read $report_file: $report"
}
set lines {}
dict for {check values} $figures {
  lassign $values slack endpoint role
  set key ${check}_slack_${mode}_${corner}_ns
  if {[catch {dict get $report checks slack figures $key value} reference] || ![string is double -strict $reference]} {
    fail "$report_file has no $key under checks.slack.figures"
  }
  set difference [expr {($slack - $reference) * 1e3}]
  set verdict [expr {abs($difference) <= $tolerance_ps ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    problem [format "%s slack %+.6f ns is %+.1f ps off sign-off's %+.6f ns" $check $slack $difference $reference]
  }
  set line [format "%s %s %s %s %+.6f %+.6f %+.1f %s %s %s" \
    $design $mode $corner $check $slack $reference $difference $verdict $role $endpoint]
  puts "handoff-sdc-check: $line"
  lappend lines $line
}

# Write the figures and the verdict
set channel [open $result_file w]
puts $channel [join $lines \n]
close $channel
if {[llength $problems]} {
  fail "[llength $problems] problems, see above"
}
puts "handoff-sdc-check: PASS, $label"
