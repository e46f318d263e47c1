# Lane placement check

set mode $::env(LANE_MODE)
set database [expr {[info exists ::env(LANE_CHECK_DB)] ? $::env(LANE_CHECK_DB) : "build/lane/place.odb"}]
source flow/common/session.tcl
read_db $database
apply_kit_settings
set failures {}

# Read the mode's constraints
# read_constraints stops on any name in the SDC that matches nothing.
read_constraints constraints/lpe_lane/$mode.sdc
puts "check: $mode constraints read, every name matched"

# Check that every endpoint is constrained
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained endpoints, unclocked registers, loops or missing port delays in $mode mode"
}
puts "check: $mode timing setup checked"

# Check that every macro is placed legally
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Check that every supply pin is connected
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$loose > 10} {
  lappend failures "[expr {$loose - 10}] more supply pins are not connected"
}
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}
puts "check: supply connections checked"

# Report the verdict
foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  puts "check: $mode mode failed with [llength $failures] findings"
  exit 1
}
puts "check: $mode mode passed"
