# Useful skew in the ECO's last step

# Find the worst slack over a leaf's registers at one corner: setup or hold at their data inputs, or
# setup of the paths that start at their outputs, in ns
proc leaf_slack {registers scene min_max side} {
  set worst 1e9
  foreach register $registers {
    set name [$register getName]
    if {$side eq "out"} {
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} {
          set worst [expr {min($worst, $value)}]
        }
      }
      continue
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      set port [file tail [get_full_name $pin]]
      if {$port eq "CLK" || ($side eq "D" && $port ne "D")} {
        continue
      }
      set path_end [lindex [find_timing_paths -path_delay $min_max -to $pin -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1] 0]
      if {$path_end ne ""} {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
      }
    }
  }
  return $worst
}

# Delay the clock leaves whose registers miss setup at the slow corner
# On release 1.1's clean build the ECO ended with 21 setup misses at ss, all at the D pins of the result
# skid register u_result.skid_data_q (worst -0.244 ns), on the path from the res_ready port through its
# buffer chains. Their clock leaves arrived 0.55 ns before the mean clock arrival from which the port's
# budget counts (4.670 against 5.216 ns at ss on the antenna rounds' extraction). Each leaf that drives
# only register clock pins, and whose registers miss setup, gets clkbuf_2 pads in front of its buffer
# one at a time, up to four, while its registers' data inputs still miss setup; a pad after which a
# register on the leaf keeps less than 0.05 ns of setup slack on the paths from its outputs is taken
# out again. Hold repair then puts delay cells on the short paths into the delayed registers (the
# result FIFO's registers on the same leaves had 0.26 to 0.28 ns of hold slack at ff). The new pads and
# delay cells are returned.
proc delay_missing_leaves {block corner fast_corner} {
  set max_pads 4
  set leaves {}
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -slack_max 0 -group_path_count 10000 \
      -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set pin_name [get_full_name [$path_end pin]]
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
    }
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      puts "eco_setup: MISS, $pin_name misses setup by [format %.3f [expr {-$slack}]] ns and is no register pin"
      continue
    }
    set leaf [clock_net_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "NULL"} {
      puts "eco_setup: MISS, $pin_name misses setup and its clock comes from no buffer"
      continue
    }
    set name [$leaf getName]
    if {![dict exists $leaves $name] || [dict get $leaves $name] > $slack} {
      dict set leaves $name $slack
    }
  }
  set pads {}
  dict for {name slack} $leaves {
    set leaf [$block findInst $name]
    set loads {}
    set reason ""
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set reason "it also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
      lappend loads [$iterm getInst]
    }
    if {$reason ne ""} {
      puts [format "eco_setup: MISS, leaf %s misses setup by %.3f ns and is not delayed: %s" $name [expr {-$slack}] $reason]
      continue
    }
    set location [lmap value [$leaf getLocation] {ord::dbu_to_microns $value}]
    set count 0
    while {$count < $max_pads && [leaf_slack $loads $corner max D] < 0} {
      set leaf_input [$leaf findITerm A]
      set old_net [$leaf_input getNet]
      set pad [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $name/A] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
        -location $location -buffer_name skew_pad -net_name skew_pad]]
      set pad_net [[$pad findITerm X] getNet]
      set launch [leaf_slack $loads $corner max out]
      if {$launch < 0.05} {
        $leaf_input disconnect
        $leaf_input connect $old_net
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        puts [format "eco_setup: leaf %s takes no further pad: setup from its registers %.3f ns" $name $launch]
        break
      }
      $pad_net setSigType CLOCK
      lappend pads $pad
      incr count
    }
    puts [format "eco_setup: leaf %s delayed by %d pads for a setup miss of %.3f ns, now %.3f ns" $name $count \
      [expr {-$slack}] [leaf_slack $loads $corner max D]]
  }
  # Repair the hold that the pads took, with delay cells on the short paths into the delayed registers
  set before {}
  foreach inst [$block getInsts] {
    dict set before $inst 1
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 0.08 -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
      lappend added $inst
    }
  }
  puts "eco_setup: [llength $pads] clock pads, [llength $added] hold cells after them"
  return [concat $pads $added]
}
