include = "signoff/rfc_lane.limits.toml"
design = "designs/rfc_lane.json"

[files]
synth = "build/syn/rfc_lane/synth.v"
def = "build/pnr/rfc_lane/final.def"
gds = "build/pnr/rfc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_lane_shift.sdc"]

# MACROS
# The kit's register file model has other ports than its LEF.
[[macro]]
name = "fakeregfile_64x64"
model = ["views/models/fakeregfile_64x64.sv"]

# The rest of the design around the lane, for the top's bench.
[[macro]]
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/models/fakeram7_256x32.sv"]

[[macro]]
name = "rfc_tsensor"
lef = "views/rfc_tsensor.lef"
lib = { slow = "views/rfc_tsensor_ss.lib", typical = "views/rfc_tsensor_tt.lib", fast = "views/rfc_tsensor_ff.lib" }
model = ["views/models/rfc_tsensor.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["wr_addr[0]", "wr_addr[1]", "wr_addr[2]", "wr_addr[3]", "wr_addr[4]", "wr_addr[5]", "wr_addr[6]", "rd_req_addr[0]", "rd_req_addr[1]", "rd_req_addr[2]", "rd_req_addr[3]", "rd_req_addr[4]", "rd_req_addr[5]", "rd_req_addr[6]"]
reason = "tile addresses are 128-byte slots, so the lane ignores address bits 6 to 0"

[[allow]]
what = "unread_input"
names = ["mr_rsp_mode[0]", "mr_rsp_mode[1]"]
reason = "the read path takes a tile's mode and step from the header in its first sector, and needs only the sector count from the lookup"

[[allow]]
what = "unread_input"
names = ["sr_r_last"]
reason = "beats arrive in the order of the sectors the lane reserved, so each beat goes to the next reserved sector and the burst's last flag adds nothing"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through rfc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, and the tester holds rst_n steady while it shifts"

# PORT BUDGETS
# Fabric ports take the top's 250 ps, plus 60 ps for its port buffer, its wire and the skew between the levels.
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Links to the rate partition and the corridor run flop to flop, with 250 ps inside after an input pin and 214 ps before an output pin.
[[timing.port]]
name = "mw_*"
modes = ["func"]
input_ns = [0.015, 0.444]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mr_*"
modes = ["func"]
input_ns = [0.015, 0.444]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [0.015, 0.444]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sr_*"
modes = ["func"]
input_ns = [0.015, 0.444]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports carry no data in functional mode, so they keep the links' budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift the links keep their functional hold budget, since their senders shift on the same clock tree.
[[timing.port]]
name = "mw_*"
modes = ["shift"]
input_ns = [0.015, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mr_*"
modes = ["shift"]
input_ns = [0.015, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sw_*"
modes = ["shift"]
input_ns = [0.015, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sr_*"
modes = ["shift"]
input_ns = [0.015, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift the tester takes 2.0 ns at the top's pins, and the top's wire 0.5 ns more.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
