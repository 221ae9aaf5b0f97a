# SCAN CONTROLS
# In shift mode every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# In shift mode the reset synchronizers are bypassed and scan_en opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
# Both clock pins carry the tester's 100 MHz scan clock.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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

# PORTS
# The top's last chain (scan_in[65] to scan_out[65]) shifts on pclk and the others on clk.
set core_inputs [get_ports -filter {direction == input} {lane* axi_* cong_level*}]
set core_outputs [get_ports -filter {direction == output} {lane* axi_*}]
for {set chain 0} {$chain < 65} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set apb_inputs [concat [get_ports -filter {direction == input} apb_*] [get_ports {scan_in[65]}]]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [concat [get_ports -filter {direction == output} apb_*] [get_ports {scan_out[65]}]]
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# rst_n is asynchronous. In test mode it reaches the synchronous resets and the handshake outputs through the bypass.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# The tester holds rst_n steady around every shift edge, so its removal is not timed.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous. In test mode it reaches the APB side's resets and apb_pready through the bypass.
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# The tester holds presetn steady around every shift edge, so its removal is not timed.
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
