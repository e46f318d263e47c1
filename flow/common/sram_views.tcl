# SRAM run-time views

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/lef_antenna.tcl
file mkdir build/kit

# Drop the address and mask slew limit
# No cell meets 0.04 ns at these pins, so the limit is set in the SDC instead.
set input [open $sram_lib_source]
set output [open $sram_lib.tmp w]
set bus ""
set dropped {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*bus\((\w+)\)} $line -> name]} {
    set bus $name
  }
  if {[regexp {^\s*max_transition\s*:} $line] && [regexp {^(addr|wmask)\d+$} $bus]} {
    lappend dropped $bus
    continue
  }
  puts $output $line
}
close $input
close $output
if {[lsort $dropped] ne {addr0 addr1 wmask0}} {
  file delete $sram_lib.tmp
  error "sram_views: expected slew limits on addr0, addr1 and wmask0, removed them on {$dropped}"
}
file rename -force $sram_lib.tmp $sram_lib
puts "sram_views: removed max_transition on [join $dropped {, }] in $sram_lib"

# Give every input pin a gate area
# The macro LEF has no antenna figures, so the router would not protect its inputs.
set inputs [add_input_gate_area $sram_lef_source $sram_lef.tmp]
if {$inputs == 0} {
  file delete $sram_lef.tmp
  error "sram_views: no input pin found in $sram_lef_source"
}
file rename -force $sram_lef.tmp $sram_lef
puts "sram_views: added ANTENNAGATEAREA 0.06 to $inputs input pins in $sram_lef"
