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

# LANE, MEMORY, PRESSURE AND REGISTER LINKS
# Flop to flop across the boundary, with 250 ps after an input pin, 214 ps before an output pin and 230 ps for the top.
# The earliest change at an input pin is 15 ps after the mean clock arrival: the senders' fastest clock-to-output
# at FF, less the offset allowed between the levels' mean arrivals.
set link_inputs [get_ports {mw*_req_* mr*_req_* mem_aw_credit mem_slot mem_b_valid mem_ar_credit mem_r_* press_* reg_valid reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 444 $link_inputs
set_input_delay {*}$outside -min 15 $link_inputs
set link_outputs [get_ports {mw*_rsp_* mr*_rsp_* mem_aw_valid mem_aw_line* mem_wvalid mem_wdata* mem_ar_valid mem_ar_line* reg_ack reg_rdata* reg_ready}]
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
# rst_n is asynchronous, and a path from it has one cycle unless named below.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
# Every pin of the partition is a link to a partition that rst_n holds in reset, and a register behind a
# synchronizer's asynchronous clear is in reset itself, by the time such a path settles: rst_n stays low for at
# least two clk cycles, and each synchronizer holds its reset for two more edges after rst_n rises. The
# synchronizers' own clear is among these registers, and their two stages resolve its release.
set_max_delay 1428 -ignore_clock_latency -from [get_ports rst_n] -to [concat [all_registers -data_pins] $link_outputs]
# Reset release is synchronized inside the partition, so its removal is not timed.
set_false_path -hold -from [get_ports rst_n]
