# Hand-off SDC writer

source [file dirname [info script]]/kit.tcl

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SOURCE)
set target_sdc $::env(HANDOFF_TARGET)
set start [clock seconds]
puts "handoff-sdc: $design, $mode mode, from $source_sdc"

# Read the views of every corner
# Each macro view is a path with CORNER in place of the corner's name. The SRAM has a typical view
# only, and it stands for every corner, as in sign-off.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $sram_lib_source
  foreach pattern $::env(HANDOFF_MACRO_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $pattern]
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}
puts "handoff-sdc: read $::env(HANDOFF_NETLIST) and the parasitics of $corners"

# Read the committed constraints on the built tree
# The reference pin of each clock is the register nearest the mean clock arrival, judged over all
# three corners at once, so one pin serves every corner.
set ::clock_tree_built 1
source $source_sdc
set reference_pins {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock
  if {[dict exists $reference_pins $clock]} {
    error "handoff-sdc: $source_sdc chose two reference pins for $clock"
  }
  dict set reference_pins $clock [sta::get_full_name $::clock_arrival::chosen($key)]
}

# Measure each reference pin against the mean arrival
# The offsets go into the SDC, because sign-off times each corner in a session of its own and can
# pick a different register there.
set offsets {}
dict for {clock pin_name} $reference_pins {
  lassign [::clock_arrival::measure $clock] name pins means
  set pin [sta::get_port_pin_error pin $pin_name]
  set own [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  set words {}
  foreach corner $corners {
    set offset [expr {([dict get $own $corner] - [dict get $means $corner]) * 1e12}]
    lappend words [format "%+.1f ps at %s" $offset $corner]
  }
  dict set offsets $clock [join $words ", "]
  puts "handoff-sdc: $clock counts from $pin_name, [dict get $offsets $clock]"
}

# Render a word of an SDC command
# Object lists from the emulated queries come as {@object COMMAND PATTERN} items and are written back
# as queries, one per command.
proc render_word {word} {
  if {[catch {llength $word} count] == 0 && $count > 0} {
    set objects 1
    foreach item $word {
      if {[catch {llength $item} size] || $size != 3 || [lindex $item 0] ne "@object"} {
        set objects 0
        break
      }
    }
    if {$objects} {
      set groups {}
      foreach item $word {
        lassign $item mark command pattern
        if {[llength $groups] && [lindex $groups end 0] eq $command && $pattern ne ""} {
          lset groups end 1 [concat [lindex $groups end 1] [list $pattern]]
        } else {
          lappend groups [list $command [expr {$pattern eq "" ? {} : [list $pattern]}]]
        }
      }
      set queries [lmap group $groups {
        lassign $group command patterns
        if {[llength $patterns]} {
          format {[%s {%s}]} $command [join $patterns]
        } else {
          format {[%s]} $command
        }
      }]
      if {[llength $queries] == 1} {
        return [lindex $queries 0]
      }
      return "\[list [join $queries]\]"
    }
  }
  if {[regexp {^[-A-Za-z0-9_.:/*]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# Emulate the queries with object items
# Only the plain forms that the committed constraints use are taken. Anything else stops the run,
# because it has no checked plain form.
proc query {command args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "handoff-sdc: no plain form for $command $args"
  }
  return [lmap pattern [lindex $args 0] { list @object $command $pattern }]
}
proc listing {command args} {
  return [list [list @object [string trim "$command $args"] {}]]
}

# Collect the plain lines
set lines {}
proc emit {args} {
  lappend ::lines [join [lmap word $args { render_word $word }]]
}
proc skip_source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "handoff-sdc: $file is sourced, which a plain SDC can't do"
  }
}
proc reference {clock} {
  if {![dict exists $::reference_pins $clock]} {
    error "handoff-sdc: $clock has no reference pin, so its clock tree is not propagated"
  }
  lappend ::lines "# Port delays on $clock count from [dict get $::reference_pins $clock]," \
    "# the register nearest the mean clock arrival over all corners, off it by" \
    "# [dict get $::offsets $clock]."
  return [list -clock $clock -reference_pin [list [list @object get_pins [dict get $::reference_pins $clock]]]]
}

set emulator [interp create -safe]
$emulator eval {set ::clock_tree_built 1}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  $emulator alias $command query $command
}
foreach command {all_inputs all_outputs all_clocks all_registers current_design} {
  $emulator alias $command listing $command
}
$emulator alias source skip_source
$emulator alias at_mean_arrival reference
$emulator alias unknown emit

# Walk the committed SDC statement by statement
# Chip integration has no sign-off helper, so each command is written out with its variables, object
# lists and reference pins resolved. Comments and blank lines are copied.
set channel [open $source_sdc]
set text [read $channel]
close $channel
set statement ""
set number 0
foreach line [split [string trimright $text] \n] {
  incr number
  if {$statement eq ""} {
    if {[string trim $line] eq ""} {
      if {[lindex $lines end] ne ""} {
        lappend lines ""
      }
      continue
    }
    if {[string match "#*" [string trim $line]]} {
      lappend lines [string trim $line]
      continue
    }
  }
  append statement $line \n
  if {![info complete $statement]} {
    continue
  }
  if {[catch {$emulator eval $statement} message]} {
    error "handoff-sdc: $source_sdc line $number: $message"
  }
  set statement ""
}
if {$statement ne ""} {
  error "handoff-sdc: $source_sdc ends inside a command"
}

# Propagate the clocks where the committed SDC leaves it to the session
# Sign-off propagates every clock itself, and the hand-off netlist has its tree.
if {[lsearch -glob $lines "set_propagated_clock *"] < 0} {
  set last [lindex [lsearch -all -regexp $lines {^(create_clock|set_clock_uncertainty) }] end]
  if {$last eq ""} {
    error "handoff-sdc: $source_sdc creates no clock"
  }
  set lines [linsert $lines [expr {$last + 1}] "set_propagated_clock \[all_clocks\]"]
}

# Write the plain SDC
# The title line stays first, and the origin follows it.
set lines [linsert $lines 1 \
  "# Written by flow/common/handoff_sdc.tcl from $source_sdc on the hand-off netlist and" \
  "# parasitics. Every port delay names its reference pin, so no helper file is needed."]
file mkdir [file dirname $target_sdc]
set channel [open $target_sdc.tmp w]
puts $channel [join $lines \n]
close $channel
file rename -force $target_sdc.tmp $target_sdc
puts "handoff-sdc: wrote $target_sdc ([llength $lines] lines) in [expr {[clock seconds] - $start}] s"
