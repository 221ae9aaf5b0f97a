# TOP
source [file join [file dirname [info script]] flat_reference.tcl]
source [file join [file dirname [info script]] gauze_rfc_func.sdc]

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

# Pins inside a partition by pattern, never none.
proc partition_pins {instance pattern} {
  set pins [get_pins -quiet $instance/$pattern]
  if {[llength $pins] == 0} {
    error "no pin $instance/$pattern"
  }
  return $pins
}

set register_pins {}
foreach pin [all_registers -data_pins] {
  set head [lindex [split [get_full_name $pin] /] 0]
  if {$head in $partition_instances} {
    dict lappend register_pins $head $pin
  }
}

# PARTITION RESETS
# A partition gives rst_n two cycles from its pin to its registers. rst_n is then held low for two cycles, and
# each synchronizer holds its reset two edges longer. Here the same bound counts from the top's port.
foreach instance $partition_instances {
  set_max_delay 1428 -ignore_clock_latency -from [get_ports rst_n] -through [partition_reset_loads $instance] \
    -to [dict get $register_pins $instance]
}
# The partitions' other exceptions on rst_n need no copy here. Their one-cycle bound on the rest of its paths and
# their false path on its hold are the top's own, from the same port. Their two-cycle bound to the link outputs
# matches nothing in this mode, since the partitions' outputs take their reset from the synchronizers. A path
# from rst_n to a link output would keep the top's one-cycle bound.

# RESET BYPASS
# In functional mode test_mode holds the bypass gate's first OR input at 1 in every synchronizer, so rst_n stops
# at the gate's A2 pin. The timer ends rst_n's one-cycle bound there, counted from the top's port where the
# partition counts it from its own pin. These paths end at a pin that passes nothing, so they are taken out. The
# exception names only paths that end at A2: were test_mode free, A2 would be no endpoint and the paths through the
# gate would stay timed. The timer warns that no path can end at these pins when the constraints are read.
foreach instance $partition_instances {
  set_false_path -setup -from [get_ports rst_n] -to [partition_pins $instance *reset_sync.u_bypass/A2]
}
