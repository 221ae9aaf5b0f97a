# TEST MODE
# test_mode selects the reset bypasses, which only shift uses. The flow holds it at 0, so that rst_n, presetn
# and test_mode make no paths to the handshake outputs. scan_en stays free, so that the chains get hold repair.
set_case_analysis 0 [get_ports test_mode]

# CLOCKS
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 100 [get_clocks pclk]
set_clock_uncertainty -hold 100 [get_clocks pclk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# Timing views are written with sdc_port_drivers set to 0, so that no arc carries the driver's delay.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# The flat check of both levels defines flat_reference, which takes the same mean from the top's own registers.
if {[llength [info procs ::flat_reference]]} {
  set core [::flat_reference clk]
  set apb [::flat_reference pclk]
} else {
  set core [at_mean_arrival clk]
  set apb [at_mean_arrival pclk]
}

# LANE PORTS
set lane_inputs [get_ports -filter {direction == input} lane*]
set_input_delay {*}$core -max 250 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set lane_outputs [get_ports -filter {direction == output} lane*]
set_output_delay {*}$core -max 250 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# AXI4 AND CONGESTION LEVEL
set memory_inputs [get_ports -filter {direction == input} {axi_* cong_level*}]
set_input_delay {*}$core -max 320 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set memory_outputs [get_ports -filter {direction == output} axi_*]
set_output_delay {*}$core -max 320 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# APB
set apb_inputs [get_ports -filter {direction == input} apb_*]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports -filter {direction == output} apb_*]
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# The scan pins carry no data in functional mode, so the tester's side takes only 100 ps of the cycle. The top's
# last chain (scan_in[65] to scan_out[65]) runs on pclk and the others on clk.
set core_scan_inputs [list scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 65} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 100 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$apb -max 100 [get_ports {scan_in[65]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[65]}]
# scan_en switches only while the chains shift at 10 ns, which the shift mode's own constraints time.
# Its setup at the core clock is not a real path, and repair must not chase it; its hold stays timed for the chains.
# The sign-off modes hold scan_en constant, so there the exception would match nothing and is left out.
if {![info exists scan_en_held]} {
  set_false_path -setup -from [get_ports scan_en]
}
set_output_delay {*}$core -max 100 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_output_delay {*}$apb -max 100 [get_ports {scan_out[65]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[65]}]

# RESETS
# rst_n is asynchronous. Through the reset ANDs of the lanes and of the AXI port it reaches the block's handshake
# pins, which must fall in the cycle in which it asserts, so a path from it has one cycle unless named below.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
# A register that rst_n reaches behind a synchronizer's asynchronous clear, in the top or a partition, directly
# or through a partition's link handshake, is held in reset itself by the time the path settles: rst_n stays low
# for at least two clk cycles, and each synchronizer holds its reset for two more edges after rst_n rises. The
# synchronizers' own clear is among these registers, and their two stages resolve its release.
set_max_delay 1428 -ignore_clock_latency -from [get_ports rst_n] \
  -to [concat [all_registers -data_pins] [get_pins -of_objects [get_cells {u_lane* u_rate}] -filter "direction == input"]]
# Reset release is synchronized in every partition, so its removal is not timed.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches only the APB reset synchronizer.
set_max_delay 4000 -ignore_clock_latency -from [get_ports presetn]
# Reset release is synchronized, so its removal is not timed.
set_false_path -hold -from [get_ports presetn]

# APB BRIDGE CROSSINGS
# The request enters the core through its synchronizer within one core cycle.
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins {u_regs.u_request_sync.first_stage*/D}]
# The synchronizer makes the request's arrival time irrelevant to hold.
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_regs.u_request_sync.first_stage*/D}]
# The acknowledge enters the APB side through its synchronizer.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_apb.u_ack_sync.first_stage*/D}]
# The synchronizer makes the acknowledge's arrival time irrelevant to hold.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb.u_ack_sync.first_stage*/D}]
# The command words are held while the request is high and are taken only after its synchronizer.
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins {u_regs.command_*/D}]
# Held words cannot change near the capturing edge, so hold is not timed.
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_regs.command_*/D}]
# The read data and the error bit are held while the acknowledge is high and are taken only after its synchronizer.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_apb.apb_prdata*/D u_apb.apb_pslverr*/D}]
# Held words cannot change near the capturing edge, so hold is not timed.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb.apb_prdata*/D u_apb.apb_pslverr*/D}]
