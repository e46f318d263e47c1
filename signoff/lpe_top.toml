include = "signoff/lpe_top.limits.toml"
design = "designs/lpe_top.json"
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpe_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpe_top/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# Run-time copy of the SRAM LEF with antenna gate area on its inputs, so the router protects them
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Hardened column lane, four copies
[[macro]]
name = "lpe_lane"
lef = "build/lane/lpe_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/lpe_lane_ss_100C_1v60.lib", typical = "build/lane/lpe_lane_tt_025C_1v80.lib", fast = "build/lane/lpe_lane_ff_n40C_1v95.lib" }

# Scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "chains 4 on clk and 5 on hclk are stitched after global placement, so the RTL ties scan_out[5:4] low and leaves scan_in[5:4] unread, and scan_out[3:0] carry the lanes' chains, which the lane layout stitches"

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["u_bank*.u_ram.u_macro/addr0[*]", "u_bank*.u_ram.u_macro/addr1[*]", "u_bank*.u_ram.u_macro/wmask0[*]"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, which no sky130hd cell meets at the slow corner; each pin is driven from a cell beside it and held to the SDC's limit"
