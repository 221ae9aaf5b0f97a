set side $::env(HANDOFF_SIDE)
set check $::env(HANDOFF_CHECK)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# MODEL WRAPPER
# The flat side links the hand-off netlists. The view stands alone in a wrapper with the block's own ports, taken
# from the block's netlist.
if {$side eq "model"} {
  set handle [open $::env(HANDOFF_TOP_NETLIST)]
  set declarations {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] > 0 && [regexp {^\s*(wire|\S+\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $handle
  set names [lmap entry $declarations {lindex $entry 2}]
  set handle [open $::env(HANDOFF_WRAPPER) w]
  puts $handle "module handoff_model ([join $names {, }]);"
  foreach entry $declarations {
    puts $handle "  [join $entry { }];"
  }
  puts $handle "  $::env(HANDOFF_TOP) u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design handoff_model
} else {
  foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(HANDOFF_TOP)
}

# CONSTRAINTS
# Ports change at the clock pins' edges and outputs are due at them, with no uncertainty, so that every port's
# slack is the block's own share of the cycle. Both sides take the flow's derates. The view's checks already hold
# them, but its delay arcs do not, so the view is derated like any cell at the SoC. The flat netlist also takes
# the memories' own derates.
create_clock -name clk -period 714 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_load 5 [all_outputs]
set unbudgeted {clk pclk rst_n presetn test_mode scan_en}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $unbudgeted} {
    continue
  }
  set clock [expr {[string match apb_* $name] || $name in {scan_in[65] scan_out[65]} ? "pclk" : "clk"}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend ports $name
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$side eq "flat"} {
  foreach cell $::env(HANDOFF_TYPICAL_CELLS) {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$cell]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$cell]
  }
  foreach {instance file} $::env(HANDOFF_PARASITICS) {
    if {$instance eq "."} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
}

# PORT SLACK
set property [dict get {setup slack_max hold slack_min} $check]
set slack {}
foreach name $ports {
  set value [get_property [get_ports $name] $property]
  dict set slack $name [expr {abs($value) > 1e20 ? "none" : $value}]
}
set handle [open $::env(HANDOFF_REPORT) w]
dict for {name value} $slack {
  puts $handle "$name $value"
}
close $handle
puts "$side $check: [llength $ports] ports, [llength [lsearch -all -exact [dict values $slack] none]] without a path"
if {$side eq "flat"} {
  exit
}

# DIFFERENCE BY INTERFACE
set groups {}
set handle [open $::env(HANDOFF_PIN_ORDER)]
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [string match order,* $line] || $line eq ""} {
    continue
  }
  lassign [split $line ,] - pin group
  dict set groups $pin $group
}
close $handle
set flat {}
set handle [open $::env(HANDOFF_FLAT_REPORT)]
foreach line [split [string trim [read $handle]] \n] {
  dict set flat [lindex $line 0] [lindex $line 1]
}
close $handle

set rows {}
set only {}
foreach name $ports {
  set model_value [dict get $slack $name]
  set flat_value [expr {[dict exists $flat $name] ? [dict get $flat $name] : "missing"}]
  if {$model_value eq "none" && $flat_value eq "none"} {
    continue
  }
  if {$model_value eq "none" || $flat_value in {none missing}} {
    lappend only "$name flat $flat_value model $model_value"
    continue
  }
  set direction [get_property [get_ports $name] direction]
  set group [expr {[dict exists $groups $name] ? [dict get $groups $name] : "other"}]
  dict lappend rows "$group $direction" [list $name $flat_value $model_value]
}
set handle [open $::env(HANDOFF_SUMMARY) w]
puts $handle [format "%-8s %-6s %5s %10s %10s %10s %10s  %s" \
  interface dir ports "flat ps" "view ps" "max diff" "mean diff" "largest at"]
dict for {key entries} $rows {
  lassign $key group direction
  set worst_flat [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  set worst_model [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
  set largest 0.0
  set at ""
  set total 0.0
  foreach entry $entries {
    lassign $entry name flat_value model_value
    set difference [expr {$model_value - $flat_value}]
    set total [expr {$total + $difference}]
    if {abs($difference) >= abs($largest)} {
      set largest $difference
      set at $name
    }
  }
  puts $handle [format "%-8s %-6s %5d %10.1f %10.1f %10.1f %10.1f  %s" $group [string range $direction 0 2] \
    [llength $entries] $worst_flat $worst_model $largest \
    [expr {$total / [llength $entries]}] $at]
}
puts $handle "ports timed on one side only: [llength $only]"
foreach line $only {
  puts $handle "  $line"
}
close $handle
puts "model $check: compared [tcl::mathop::+ {*}[lmap entries [dict values $rows] {llength $entries}]] ports"
