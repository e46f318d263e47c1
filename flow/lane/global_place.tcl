# Lane global placement

source flow/common/session.tcl
read_db build/lane/pdn.odb
apply_kit_settings
read_constraints constraints/lpe_lane/func.sdc

# Place, timing-driven
# The placer's own repair is kept from delay cells, as in the placement stage.
set_dont_use $delay_cells
global_placement -timing_driven -density 0.62

# Connect the supplies of the placer's buffers
global_connect

# Report the estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db build/lane/global_place.odb
