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
reason = "chains 4, 6 and 7 on clk and chain 5 on hclk are stitched after global placement, so the RTL ties scan_out[7:4] low and leaves scan_in[7:4] unread, and scan_out[3:0] carry the lanes' chains, which the lane layout stitches"

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] (a transfer rather than IDLE or BUSY) is read"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_command.ack_q", "u_cdc_command.req_q", "u_cdc_config.ack_q", "u_cdc_config.req_q", "u_cdc_response.ack_q", "u_cdc_response.req_q", "u_cdc_status.ack_q", "u_cdc_status.req_q"]
reason = "the request and acknowledge levels of the four handshake links each cross through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
to = ["u_core_reset_hclk.stage1_q", "u_ahb_reset_clk.stage1_q"]
reason = "each reset reaches the other clock domain as data through a two-stage synchronizer, whose output clears that domain's end of each handshake synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously in the core domain and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.stage1_q", "u_ahb_reset.stage2_q"]
modes = ["func"]
reason = "the AHB reset is asserted asynchronously in the AHB domain and released through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_command.hold_q", "u_cdc_config.hold_q", "u_cdc_response.hold_q", "u_cdc_status.hold_q"]
to = ["u_cdc_command.dst_data", "u_cdc_config.dst_data", "u_cdc_response.dst_data", "u_cdc_status.dst_data"]
reason = "each link holds its word steady from the load before its request toggles until the acknowledge of that toggle has come back, and the destination loads it only on the synchronized request"

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["u_bank*.u_ram.u_macro/addr0[*]", "u_bank*.u_ram.u_macro/addr1[*]", "u_bank*.u_ram.u_macro/wmask0[*]"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, which no sky130hd cell meets at the slow corner; each pin is driven from a cell beside it and held to the SDC's limit"

# Power and area goals of release 1.1 (workload at tt)
[[goal]]
figure = "clock_power_mw"
max = 20.0

[[goal]]
figure = "top_own_power_mw"
value = "power_mw - macro_power_mw"
max = 60.0

[[goal]]
figure = "cell_area_um2"
max = 460000
