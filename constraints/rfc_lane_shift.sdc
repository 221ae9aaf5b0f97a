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
# The register files have a typical view only, so their delays carry 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
# Timing views are written with sdc_port_drivers set to 0, so that no arc carries the driver's delay.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
# The tester's 2.0 ns at the top's pins plus 500 ps for the top's wire to the lane.
set inputs [get_ports {scan_in* wr_valid wr_pixels* wr_last wr_addr* wr_stream* rd_req_valid rd_req_addr* rd_req_stream* rd_ready}]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
# Link inputs come from the registers of the other levels, which shift on the same clock tree, so their
# earliest change is that of functional mode.
set link_inputs [get_ports {mw_enable mw_rsp_* mr_rsp_* sw_aw_credit sw_slot sw_b_* sr_ar_credit sr_r_*}]
set_input_delay {*}$outside -max 2500 $link_inputs
set_input_delay {*}$outside -min 15 $link_inputs
set outputs [get_ports {scan_out* wr_ready wr_done rd_req_ready rd_valid rd_pixels* rd_last rd_error mw_frame_error mw_req_* mr_req_* sw_aw_valid sw_aw_tile* sw_aw_len* sw_wvalid sw_wdata* sr_ar_valid sr_ar_tile* sr_ar_len*}]
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET
# rst_n is asynchronous. In test mode it reaches the synchronous resets and the handshake outputs through the bypass.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# The tester holds rst_n steady around every shift edge, so its removal is not timed.
set_false_path -hold -from [get_ports rst_n]
