# TEST MODE
# test_mode selects the reset bypass, which only shift uses. The flow holds it at 0, so that rst_n and
# test_mode make no paths to the handshake outputs. scan_en stays free, so that the chains get hold repair.
set_case_analysis 0 [get_ports test_mode]

# CLOCK
create_clock -name clk -period 714 [get_ports clk]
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

# FABRIC PORTS
# The top's 250 ps plus 60 ps for its port buffer, its wire and the skew between the levels.
set fabric_inputs [get_ports {wr_valid wr_pixels* wr_last wr_addr* wr_stream* rd_req_valid rd_req_addr* rd_req_stream* rd_ready}]
set_input_delay {*}$outside -max 310 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {wr_ready wr_done rd_req_ready rd_valid rd_pixels* rd_last rd_error}]
set_output_delay {*}$outside -max 310 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# METADATA, MERGE AND BROADCAST LINKS
# Flop to flop across the boundary, with 250 ps after an input pin, 214 ps before an output pin and 230 ps for the top.
# The earliest change at an input pin is 15 ps after the mean clock arrival: the senders' fastest clock-to-output
# at FF, less the offset allowed between the levels' mean arrivals.
set link_inputs [get_ports {mw_enable mw_rsp_* mr_rsp_* sw_aw_credit sw_slot sw_b_* sr_ar_credit sr_r_*}]
set_input_delay {*}$outside -max 444 $link_inputs
set_input_delay {*}$outside -min 15 $link_inputs
set link_outputs [get_ports {mw_frame_error mw_req_* mr_req_* sw_aw_valid sw_aw_tile* sw_aw_len* sw_wvalid sw_wdata* sr_ar_valid sr_ar_tile* sr_ar_len*}]
set_output_delay {*}$outside -max 480 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# SCAN
set_input_delay {*}$outside -max 444 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 480 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
# scan_en switches only while the chains shift at 10 ns, which the shift mode's own constraints time.
# Its setup at the core clock is not a real path, and repair must not chase it; its hold stays timed for the chains.
# The sign-off modes hold scan_en constant, so there the exception would match nothing and is left out.
if {![info exists scan_en_held]} {
  set_false_path -setup -from [get_ports scan_en]
}

# RESET
# rst_n is asynchronous. Through the reset AND it reaches the fabric handshake pins, which must fall in the cycle
# in which it asserts, so a path from it has one cycle unless named below.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
# A link pin feeds a partition that rst_n holds in reset, and a register behind a synchronizer's asynchronous
# clear is in reset itself, by the time such a path settles: rst_n stays low for at least two clk cycles, and
# each synchronizer holds its reset for two more edges after rst_n rises. The synchronizers' own clear is among
# these registers, and their two stages resolve its release.
set_max_delay 1428 -ignore_clock_latency -from [get_ports rst_n] -to [concat [all_registers -data_pins] $link_outputs]
# Reset release is synchronized inside the lane, so its removal is not timed.
set_false_path -hold -from [get_ports rst_n]
