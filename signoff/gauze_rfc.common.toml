[[mode]]
name = "func"
sdc = ["constraints/gauze_rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gauze_rfc_shift.sdc"]

# SENSOR
[[macro]]
name = "rfc_tsensor"
lef = "views/rfc_tsensor.lef"
lib = { slow = "views/rfc_tsensor_ss.lib", typical = "views/rfc_tsensor_tt.lib", fast = "views/rfc_tsensor_ff.lib" }
model = ["views/models/rfc_tsensor.sv"]

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeregfile_64x64"
model = ["views/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties the top's scan_out bits low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awburst", "axi_arburst", "axi_awcache", "axi_arcache", "axi_awlock", "axi_arlock", "axi_awprot", "axi_arprot", "axi_awqos", "axi_arqos", "axi_awsize", "axi_arsize", "axi_awid[3]", "axi_arid[3]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "fixed AXI4 fields: INCR bursts of one to three 32-byte beats, cache 0011, no lock, prot or qos, IDs 0 to 4, and addresses of 128-byte tile slots and 64-byte metadata lines, so address bits 5 to 0 are zero"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts a transfer on psel and raises pready only in the access phase, so it needs no penable"

# RESETS
# The partitions release rst_n through synchronizers of their own, which their own sign-off checks.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane0.rst_n", "u_lane1.rst_n", "u_lane2.rst_n", "u_lane3.rst_n", "u_rate.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own rfc_reset_sync, which the partition's crossing check verifies"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through rfc_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets steady while it shifts"

# APB BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bridge_request*"]
reason = "the request level enters the core through u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bridge_ack*"]
reason = "the acknowledge enters the APB side through u_apb.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bridge_addr*", "u_apb.bridge_write*", "u_apb.bridge_wdata*"]
reason = "the command words are held while the request is high and are taken after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_rdata*", "u_regs.bridge_error*"]
reason = "the read data and the error bit are held while the acknowledge is high and are taken after the acknowledge's synchronizer"

# PORT BUDGETS
# Scan pins carry no data in functional mode, so the tester's side takes only 100 ps of the cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift the tester takes 2.0 ns at every pin.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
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
reason = "the APB slave answers 0x138 to 0x1FF itself with pslverr, so reg_addr is 0 to 13 for the rate partition's registers and 0 to 8 for the top's own, all decoded"

[[coverage.exclude]]
module = "rfc_top_regs"
text = ["if (state != IDLE && state != ACKNOWLEDGE && !request) begin", "if (request && !cancelled) begin"]
reason = "a bridge request that presetn cuts falls at the next pclk edge, 4.0 ns on, and reaches the state machine seven clk cycles after its rise at the earliest. The longest access (a rate register) finishes six cycles after the rise, so only a synchronizer that resolves a cycle late, which simulation does not model, meets the cut"
