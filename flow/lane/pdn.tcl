# Lane power grid

source flow/common/session.tcl
read_db build/lane/floorplan.odb
apply_kit_settings

# Connect every supply pin
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# Build met1 rails and met4 straps
# The straps are the lane's supply pins, and the top lands met5 on them. A pair every 40 um keeps the
# rail drop well inside the lane's 1% share and takes about an eighth of the met4 tracks.
define_pdn_grid -name lane_grid -pins met4
add_pdn_stripe -grid lane_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane_grid -layer met4 -width 1.6 -pitch 40.0 -spacing 18.4 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid lane_grid -layers {met1 met4}
pdngen

# Check that both nets hold together
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
write_db build/lane/pdn.odb
