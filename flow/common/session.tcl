# OpenROAD session setup

source [file dirname [info script]]/kit.tcl

# Pin the thread count
set_thread_count 4

# Read the Liberty of every corner
# A stage that writes a timing view names its one corner in session_corners first.
if {![info exists session_corners]} {
  set session_corners $corners
}
define_corners {*}$session_corners
foreach corner $session_corners {
  read_liberty -corner $corner $cell_lib($corner)
}

# Read wire RC from the extraction rules
# Resistance is the RESOVER entry of a minimum-width wire. Capacitance is the fringe plus coupling to
# neighbours on both sides at twice the minimum spacing, over substrate.
proc rules_wire_rc {rules_file} {
  set layers {li1 met1 met2 met3 met4 met5}
  set channel [open $rules_file]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^Metal (\d) RESOVER 0$} $line -> number]} {
      set row [lindex $lines [expr {$index + 2}]]
      dict set found [lindex $layers $number-1] resistance [lindex $row 3]
    } elseif {[regexp {^Metal (\d) OVER 0$} $line -> number]} {
      lassign [lindex $lines [expr {$index + 3}]] distance coupling fringe
      dict set found [lindex $layers $number-1] capacitance [expr {$fringe + 2 * $coupling}]
    }
  }
  foreach layer $layers {
    if {![dict exists $found $layer resistance] || ![dict exists $found $layer capacitance]} {
      error "rules_wire_rc: $rules_file has no RESOVER or OVER table for $layer"
    }
  }
  return $found
}

# Read via resistance in ohms a cut
# The platform's technology LEF gives none, so the nominal PDK value serves at every corner.
proc lef_via_resistance {lef_file} {
  set channel [open $lef_file]
  set layer ""
  set found {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RESISTANCE ([0-9.eE+-]+) ;} $line -> ohms] && [regexp {^(mcon|via\d?)$} $layer]} {
      dict set found $layer $ohms
    }
  }
  close $channel
  if {[dict size $found] != 5} {
    error "lef_via_resistance: expected five via layers in $lef_file, found {[dict keys $found]}"
  }
  return $found
}

# Apply the barred cells and each corner's wire estimate
# Both need a linked design. Liberty units are kilohms and picofarads, so via ohms are scaled by 1e-3.
proc apply_kit_settings {} {
  global session_corners rc_rules pdk_dir dont_use_cells
  set_dont_use $dont_use_cells
  set via_ohms [lef_via_resistance $pdk_dir/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
  foreach corner $session_corners {
    dict for {layer values} [rules_wire_rc $rc_rules($corner)] {
      set_layer_rc -corner $corner -layer $layer \
        -resistance [dict get $values resistance] -capacitance [dict get $values capacitance]
    }
    dict for {via ohms} $via_ohms {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms * 1e-3}]
    }
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
  }
}

# Sum the area of instances in um2
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Find the worst and total negative slack of one scene, in ns
proc scene_slack {scene min_max} {
  set worst ""
  foreach path [find_timing_paths -path_delay $min_max -scenes $scene -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $min_max -scenes $scene -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total]
}

# Read an SDC and fail on any name that matches nothing
proc read_constraints {sdc_file} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $sdc_file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error $result
  }
  if {[llength $::unmatched]} {
    error "read_constraints: $sdc_file names objects that do not exist: [join $::unmatched {; }]"
  }
  puts "read_constraints: $sdc_file read, every name matched"
}

# Report the clock insertion delay and skew at each corner
# Latencies are those that the port budgets count from, midway between early and late, from the clock
# port to each register's clock pin. Clock gates are not sinks.
proc report_clock_insertion {title report_file} {
  global session_corners
  if {![[sta::find_clock clk] is_propagated]} {
    error "report_clock_insertion: clk is ideal, so there is no insertion delay to report"
  }
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies clk]} {
    error "report_clock_insertion: clk reaches no register"
  }
  set channel [open $report_file w]
  puts $channel "Clock insertion of clk, $title, [dict size [dict get $latencies clk]] registers"
  puts $channel [format "%-14s %9s %9s %9s %9s" corner min_ns mean_ns max_ns skew_ns]
  foreach corner $session_corners {
    set times {}
    dict for {pin corners} [dict get $latencies clk] {
      if {[dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
    }
    if {![llength $times]} {
      close $channel
      error "report_clock_insertion: no register latency at $corner"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%-14s %9.3f %9.3f %9.3f %9.3f" $corner $low $mean $high [expr {$high - $low}]]
  }
  close $channel
  puts [exec cat $report_file]
  report_clock_skew -setup -digits 3 >> $report_file
}

# Read a database and its constraints on the built clock tree
proc read_db_on_tree {odb_file sdc_file} {
  read_db $odb_file
  apply_kit_settings
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set_propagated_clock [all_clocks]
}

# Swap every flop for its scan twin
# scan_replace picks sdfrbp, the twin with an inverted output as well. Where nothing reads that
# output, the flop becomes sdfrtp with the same connections.
proc replace_scan_flops {} {
  scan_replace
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)sdfrbp(_\d)$} $master_name -> prefix drive]} {
      continue
    }
    if {[[$inst findITerm Q_N] getNet] ne "NULL"} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D SCD SCE RESET_B Q} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${prefix}sdfrtp$drive] $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
  }
  set plain_flops [get_cells -quiet -filter "ref_name !~ *sdf* && ref_name =~ sky130_fd_sc_hd__*" [all_registers -edge_triggered -cells]]
  if {[llength $plain_flops]} {
    error "replace_scan_flops: [llength $plain_flops] flops have no scan twin, for example [get_full_name [lindex $plain_flops 0]]"
  }
}

# Legalize and check the placement
proc legalize_placement {} {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}

# Fill the free sites, decap first, and check the supplies
proc fill_core {supply_nets} {
  filler_placement {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
  }
  global_connect
  check_placement -verbose
  foreach net $supply_nets {
    check_power_grid -net $net
  }
  report_design_area
  set block [ord::get_db_block]
  set decaps [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__decap_*]]
  puts "final: [llength [$block getInsts]] instances, $decaps decap cells"
}

# Rename nets that share an instance's name
# insert_buffer numbers a buffer and its output net alike (clk_root9132), which a Verilog netlist
# can't hold in one scope.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}

# Copy an SDC without drivers or case analysis
# The count of dropped lines is returned.
proc copy_sdc_for_view {source_file target_file} {
  set channel [open $source_file]
  set text [read $channel]
  close $channel
  set dropped [regsub -all -line {^(set_driving_cell|set_case_analysis) .*$} $text {} text]
  set channel [open $target_file w]
  puts -nonewline $channel $text
  close $channel
  return $dropped
}

# Extract one corner's parasitics and read them back
# The cuts get the kit's resistance per cut, which the platform's technology LEF leaves at zero, so
# that the views' parasitics agree with sign-off's extraction.
proc extract_corner {corner spef_file} {
  global rc_rules pdk_dir
  set tech [ord::get_db_tech]
  dict for {via ohms} [lef_via_resistance $pdk_dir/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef] {
    [$tech findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 $rc_rules($corner)
  extract_parasitics -ext_model_file $rc_rules($corner)
  write_spef $spef_file
  read_spef $spef_file
}
