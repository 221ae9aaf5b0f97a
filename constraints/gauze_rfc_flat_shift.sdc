# TOP
source [file join [file dirname [info script]] flat_reference.tcl]
source [file join [file dirname [info script]] gauze_rfc_shift.sdc]

# MEMORY DERATES
# The partitions' register files and SRAMs have a typical view only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128 */fakeram7_256x32}]

# PARTITION INSTANCES
set partition_instances {}
foreach level {rfc_lane rfc_rate} {
  set level_cells [get_cells -quiet -filter "ref_name == $level" *]
  if {[llength $level_cells] == 0} {
    error "no instance of $level"
  }
  foreach instance $level_cells {
    lappend partition_instances [get_full_name $instance]
  }
}

# The cell pins inside a partition that its rst_n pin drives.
proc partition_reset_loads {instance} {
  set loads [get_pins -quiet -of_objects [get_nets $instance/rst_n] -filter "direction == input && is_hierarchical == 0"]
  if {[llength $loads] == 0} {
    error "nothing inside $instance on its rst_n pin"
  }
  return $loads
}

# PARTITION RESETS
# In test mode the partition's bypass hands rst_n to its synchronous resets and handshake outputs, with 5 ns
# from the partition's pin. Here the same bound counts from the top's port.
foreach instance $partition_instances {
  set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n] -through [partition_reset_loads $instance]
}
# The tester holds rst_n steady around every shift edge, so its removal is not timed inside the partition either.
foreach instance $partition_instances {
  set_false_path -hold -from [get_ports rst_n] -through [partition_reset_loads $instance]
}

# RESET DISTRIBUTION
# In test mode the top's bypass hands rst_n straight to regs_rst_n and position_rst_n, whose D pins no register
# reaches. The top's 5 ns bound on rst_n covers them, but with no clocked arrival the timer counts them as
# unconstrained. The tester switches rst_n on the edge of its scan clock at the clk pin, where that bound starts,
# so rst_n takes an input delay of 0 on clk. The bounds and the hold exceptions keep deciding every path from it.
set_input_delay 0 -clock clk [get_ports rst_n]
