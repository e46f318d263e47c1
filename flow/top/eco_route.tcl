# Routing helpers of the ECO stages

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
