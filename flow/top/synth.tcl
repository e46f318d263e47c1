# Top synthesis

yosys -import
source flow/common/kit.tcl
source flow/common/synth_steps.tcl

set build_dir $::env(TOP_BUILD)
file mkdir $build_dir/reports

# Map against the slow corner, as the lane does
set liberty $cell_lib($slow_corner)

# Bar the kit's cells and edfxbp
# The kit bars edfxtp for its slow scan twin. edfxbp has no scan twin at all, so it is barred too.
set dont_use_args {}
foreach cell [concat $dont_use_cells sky130_fd_sc_hd__edfxbp_1] {
  lappend dont_use_args -dont_use $cell
}

# Read the cells and the SRAM as black boxes
read_liberty -lib -overwrite $liberty
read_liberty -lib $sram_lib

# Elaborate the top
# The lane sources are read for their ports only. Each lane is hardened on its own and stays a
# black box here, as do the SRAMs.
set sources [concat rtl/common/lpe_pkg.sv \
  [lsearch -all -inline -not [lsort [glob rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv]] rtl/common/lpe_pkg.sv]]
read_slang --top lpe_top -j 4 -D SYNTHESIS --blackboxed-module lpe_lane {*}$sources
setattr -unset init
hierarchy -check -top lpe_top

# Drop the immediate assertions, which serve simulation only
chformal -remove

# Strip the lane parameters
# The black box keeps the lane's parameters, which the netlist would then pass to a hardened
# block that has none.
tee -q -o $build_dir/lane_cells.il dump t:lpe_lane
set channel [open $build_dir/lane_cells.il]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]] {
  lappend names $name
}
close $channel
foreach name [lsort -unique $names] {
  setparam -unset $name t:lpe_lane
}

# Run the generic passes, flat
synth -top lpe_top -flatten -noabc -extra-map +/choices/kogge-stone.v

# Name and map the flops
map_flops $liberty $dont_use_args

# Map logic
# ABC maps with its default script against the 12.5 ns core period. The lane's delay script gave
# 25,144 cells here against 16,589, and once the units had their areas both met setup at global
# route, so the smaller netlist is kept.
map_logic $liberty $dont_use_args $build_dir/abc.constr

# Tie constants and write the netlist
write_mapped_netlist $liberty $build_dir

# Count standard cells against the plan
set cells 0
set report [open $build_dir/reports/synth_stat.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+sky130_fd_sc_hd__\w+$} $line -> count]} {
    incr cells $count
  }
}
close $report
puts [format "top synthesis: %d standard cells against the planned 9,000 (%.0f%%)" $cells [expr {100.0 * $cells / 9000}]]
