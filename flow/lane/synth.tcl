# Lane synthesis

yosys -import
source flow/common/kit.tcl
source flow/common/synth_steps.tcl

# Map against the slow corner, where setup is signed off
set liberty $cell_lib($slow_corner)
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Read the cells as black boxes
read_liberty -lib -overwrite $liberty

# Elaborate the lane
set sources [concat rtl/common/lpe_pkg.sv [lsort [glob rtl/common/lpe_clock_gate.sv rtl/lane/*.sv]]]
read_slang --top lpe_lane -j 4 -D SYNTHESIS --ignore-assertions {*}$sources
hierarchy -check -top lpe_lane

# Drop initial values, which no flop has in silicon
setattr -unset init

# Run the generic passes, flat, with Kogge-Stone carry lookahead
synth -top lpe_lane -flatten -noabc -extra-map +/choices/kogge-stone.v

# Drop assertions and prints
chformal -remove
delete {t:$print}

# Name and map the flops
map_flops $liberty $dont_use_args

# Map logic against the clock period
# ABC's own script maps for delay against -D and then buffers and sizes by the -constr loads. It gave the
# same placed slack as a delay script with buffering, from a third fewer cells, and the Kogge-Stone
# carry chains above are what keep the wide adders within the period.
map_logic $liberty $dont_use_args build/lane/abc.constr

# Tie constants and write the netlist
write_mapped_netlist $liberty build/lane

# Count cells, buffers and ties aside
set total [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:*__buf_* t:*__clkbuf_*]]
set ties [llength [tee -q -s result.string select -list t:*__conb_*]]
set flops [llength [tee -q -s result.string select -list t:*__df* t:*__sdf*]]
puts "synth: [expr {$total - $buffers - $ties}] logic cells and $flops flops ($total cells with $buffers buffers and $ties ties)"
