[[mode]]
name = "func"
sdc = ["constraints/rfc_rate_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_rate_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/models/fakeram7_256x32.sv"]

# The rest of the design around the partition, for the top's bench.
[[macro]]
name = "fakeregfile_64x64"
model = ["views/models/fakeregfile_64x64.sv"]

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
names = ["mr0_req_stream[0]", "mr0_req_stream[1]", "mr0_req_stream[2]", "mr1_req_stream[0]", "mr1_req_stream[1]", "mr1_req_stream[2]", "mr2_req_stream[0]", "mr2_req_stream[1]", "mr2_req_stream[2]", "mr3_req_stream[0]", "mr3_req_stream[1]", "mr3_req_stream[2]"]
reason = "a read lookup returns the tile's stored mode and sector count, which no stream setting changes, so the read ports ignore the stream"

[[allow]]
what = "unread_input"
names = ["mem_r_resp[0]"]
reason = "only RRESP bit 1 marks an error (SLVERR or DECERR); bit 0 tells EXOKAY from OKAY, which the metadata fills never ask for"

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
# Links to the lanes, the corridor and the top's registers run flop to flop, with 250 ps inside after an input pin and 214 ps before an output pin.
[[timing.port]]
name = "mw*"
modes = ["func"]
input_ns = [0.015, 0.444]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mr*"
modes = ["func"]
input_ns = [0.015, 0.444]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.015, 0.444]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "press_*"
modes = ["func"]
input_ns = [0.015, 0.444]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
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
name = "mw*"
modes = ["shift"]
input_ns = [0.015, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mr*"
modes = ["shift"]
input_ns = [0.015, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.015, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "press_*"
modes = ["shift"]
input_ns = [0.015, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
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

# COVERAGE
[[coverage.exclude]]
module = "rfc_rate_pressure"
text = ["if (backlog_sum[11]) begin", "end else if (backlog_sum > 12'd1023) begin"]
reason = "the backlog never goes below zero or reaches 1,023. A W beat is reported only for a lane sector whose decision was counted many cycles before, rst_n clears both ends, and the four lanes hold fewer than 400 decided sectors in their 64-sector write buffers and staged tiles"

[[coverage.exclude]]
module = "rfc_rate_registers"
text = ["default: read_data = 32'd0;"]
reason = "the top's APB slave answers 0x138 to 0x1FF itself with pslverr, so reg_addr is 0 to 13 for the partition's registers and 0 to 8 for the top's own, all decoded"
