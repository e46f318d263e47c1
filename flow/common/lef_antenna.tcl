# LEF antenna figures

# Copy a LEF with a gate area on every input pin
# The area goes on the line after the pin's direction, at its indent. The count of input pins is
# returned.
proc add_input_gate_area {source_file target_file} {
  set input [open $source_file]
  set output [open $target_file w]
  set inputs 0
  while {[gets $input line] >= 0} {
    puts $output $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
      puts $output "${indent}ANTENNAGATEAREA 0.06 ;"
      incr inputs
    }
  }
  close $input
  close $output
  return $inputs
}
