# Lane scan chain

source flow/common/session.tcl
read_db build/lane/global_place.odb
apply_kit_settings
read_constraints constraints/lpe_lane/func.sdc

# Stitch one chain by location
# Every flop is on clk, behind the lane's clock gate or not, so the chain needs no lockup latch.
set_dft_config -max_chains 1 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en -scan_in_name_pattern scan_in -scan_out_name_pattern scan_out
report_dft_plan
execute_dft_plan

# Remove the tie and buffer left without a load
# The RTL ties scan_out low through a buffer. The port now hangs on the last flop, but the old buffer
# still drives a net named scan_out, which the netlist would merge with the port as a second driver.
set block [ord::get_db_block]
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $tie_cell $port_buffer]} {
      continue
    }
    set loads 0
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend nets $net
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      puts "scan: removing [$inst getName], which drives nothing"
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# Walk the chain from scan_in to scan_out
set flops [llength [get_cells -filter "ref_name =~ *sdf*" *]]
set net [[$block findBTerm scan_in] getNet]
set length 0
set previous {}
set chain 0
while {[$block findBTerm scan_out] ni [$net getBTerms]} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "scan: net [$net getName] after $chain flops feeds [llength $next] scan inputs, not one"
  }
  set inst [lindex $next 0]
  lassign [$inst getLocation] x y
  if {$previous ne ""} {
    set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
  }
  set previous [list $x $y]
  incr chain
  if {$chain > $flops} {
    error "scan: the chain from scan_in runs through more than $flops flops, so it loops"
  }
  set net [[$inst findITerm Q] getNet]
}
if {$chain != $flops} {
  error "scan: the chain holds $chain of $flops scan flops"
}
puts "scan: one chain of $chain flops, [format %.0f [ord::dbu_to_microns $length]] um from flop to flop"
write_db build/lane/scan.odb
