set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}
proc finish {} {
  if {[llength $::failures] > 0} {
    puts "FLAT TIMING $::env(FLAT_TOP) $::env(FLAT_MODE) $::env(FLAT_CORNER) FAIL ([llength $::failures] failures)"
    exit 1
  }
  puts "FLAT TIMING $::env(FLAT_TOP) $::env(FLAT_MODE) $::env(FLAT_CORNER) PASS"
  exit 0
}
proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_NETLISTS FLAT_PARASITICS FLAT_LIBS FLAT_REPORT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures] > 0} {
  finish
}
# One corner a session, as sign-off times them: with both loaded, the timer took arcs of the fast cells that the
# slow ones lack, and read delays across the corners.
set corners [list $::env(FLAT_CORNER)]
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir

# The net on a pin, or on a port, whose net has the port's name.
proc net_of {object} {
  if {[get_ports -quiet [get_full_name $object]] eq $object} {
    return [get_nets -quiet [get_full_name $object]]
  }
  return [get_nets -quiet -of_objects $object]
}

# INPUTS
# FLAT_PARASITICS pairs an instance path with its SPEF, and "." stands for the top itself.
set parasitics $::env(FLAT_PARASITICS)
if {[llength $parasitics] % 2 != 0} {
  fail "FLAT_PARASITICS is not a list of instance and file pairs"
  finish
}
foreach {instance file} $parasitics {
  need_file $file
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)] {
  need_file $file
}
if {[llength $failures] > 0} {
  finish
}

# LIBRARIES
define_corners {*}$corners
foreach lib $::env(FLAT_LIBS) {
  read_liberty -corner $::env(FLAT_CORNER) $lib
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design $::env(FLAT_TOP)} message]} {
  fail "link of $::env(FLAT_TOP): $message"
  finish
}
set flat_instances [lsearch -all -inline -not -exact [dict keys $parasitics] .]
foreach instance $flat_instances {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance in $::env(FLAT_TOP)"
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "constraints $::env(FLAT_SDC): $message"
  finish
}
set_propagated_clock [all_clocks]

# PARASITICS
# The session has one corner, and each file is read without naming it: read with -corner, every file replaced
# the ones read before.
foreach {instance file} $parasitics {
  if {$instance eq "."} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}
# A driver without parasitics counts only where its net has a load, since unused adder outputs have no wire.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set bare {}
set parsed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    incr parsed
    if {$kind eq "partially unannotated" && $count > 0} {
      fail "$count drivers partly without parasitics"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [net_of $pin]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend bare $name
    }
  } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
    puts $line
  } elseif {[string trim $line] ne ""} {
    fail "unread line of the annotation report: $line"
  }
}
if {$parsed != 2} {
  fail "annotation report not understood"
}
puts "drivers with loads and no parasitics: [llength $bare] [lrange $bare 0 4]"
set handle [open $report_dir/unannotated_$::env(FLAT_CORNER).txt w]
puts $handle [join $bare \n]
close $handle
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
}

# UNCONSTRAINED ENDPOINTS
# The timer lists inputs that drive nothing too. They end no path, so they are only counted.
set report [captured {check_setup -verbose -unconstrained_endpoints}]
set unconstrained {}
set unread {}
set listed 0
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.} $line -> count]} {
    set listed $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set port [get_ports -quiet $name]
    set net [expr {$port eq "" ? "" : [net_of $port]}]
    if {$port ne "" && [get_property $port direction] eq "input" &&
        ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
      lappend unread $name
    } else {
      lappend unconstrained $name
    }
  } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
    puts $line
  } elseif {[string trim $line] ne ""} {
    fail "unread line of check_setup: $line"
  }
}
if {$listed != [llength $unconstrained] + [llength $unread]} {
  fail "check_setup counted $listed unconstrained endpoints and listed [expr {[llength $unconstrained] + [llength $unread]}]"
}
puts "unread inputs: [llength $unread] [lrange $unread 0 4]"
puts "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 4]"
set handle [open $report_dir/unconstrained_$::env(FLAT_CORNER).txt w]
puts $handle [join $unconstrained \n]
close $handle
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# SLACK
# Each endpoint's level is the partition instance that holds it, or the top.
proc level_of {pin_name} {
  set head [lindex [split $pin_name /] 0]
  if {[string first / $pin_name] > 0 && $head in $::flat_instances} {
    return $head
  }
  return top
}
set summary {}
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    if {$worst eq ""} {
      fail "no $check path at $corner"
      continue
    }
    set slack [expr {[$worst slack] * 1e12}]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set startpoint [get_full_name [get_property $worst startpoint]]
    set failing {}
    foreach end [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      dict incr failing [level_of [get_full_name [get_property $end endpoint]]]
    }
    set line [format "%-5s %-6s %-4s %9.1f ps  %s -> %s" $check $::env(FLAT_MODE) $corner $slack $startpoint $endpoint]
    if {[dict size $failing] > 0} {
      append line "\n      failing endpoints by level: $failing"
    }
    puts $line
    lappend summary $line
    set report $report_dir/${check}_$corner.rpt
    report_checks -path_delay $delay -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
      fail "no slack in $report"
    }
    if {$slack < 0} {
      fail [format "%s slack %.1f ps at %s in %s" $check $slack $corner $::env(FLAT_MODE)]
    }
  }
}
set handle [open $report_dir/summary_$::env(FLAT_CORNER).txt w]
puts $handle [join $summary \n]
close $handle

finish
