# SCAN CONTROLS
# In shift mode every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# In shift mode the reset synchronizer is bypassed and scan_en opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays carry 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# DRIVERS AND LOADS
# Timing views are written with sdc_port_drivers set to 0, so that no arc carries the driver's delay.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
# The tester's 2.0 ns at the top's pins plus 500 ps for the top's wire to the partition.
set inputs [get_ports {scan_in*}]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
# Link inputs come from the registers of the other levels, which shift on the same clock tree, so their
# earliest change is that of functional mode.
set link_inputs [get_ports {mw*_req_* mr*_req_* mem_aw_credit mem_slot mem_b_valid mem_ar_credit mem_r_* press_* reg_valid reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 2500 $link_inputs
set_input_delay {*}$outside -min 15 $link_inputs
set outputs [get_ports {scan_out* mw*_rsp_* mr*_rsp_* mem_aw_valid mem_aw_line* mem_wvalid mem_wdata* mem_ar_valid mem_ar_line* reg_ack reg_rdata* reg_ready}]
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET
# rst_n is asynchronous. In test mode it reaches the synchronous resets and the handshake outputs through the bypass.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# The tester holds rst_n steady around every shift edge, so its removal is not timed.
set_false_path -hold -from [get_ports rst_n]
