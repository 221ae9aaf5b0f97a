set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}
proc finish {} {
  set name "CLOCK TREE $::env(CLOCK_LEVEL) $::env(CLOCK_CORNER)"
  if {[llength $::failures] > 0} {
    puts "$name FAIL ([llength $::failures] failures)"
    exit 1
  }
  puts "$name PASS"
  exit 0
}

foreach name {CLOCK_LEVEL CLOCK_CORNER CLOCK_DB CLOCK_SPEF CLOCK_SDC CLOCK_LIBS CLOCK_SKEW_LIMIT CLOCK_REPORT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures] > 0} {
  finish
}
set views [expr {[info exists ::env(CLOCK_VIEWS)] ? $::env(CLOCK_VIEWS) : {}}]
set skew_limit $::env(CLOCK_SKEW_LIMIT)
foreach file [concat $::env(CLOCK_LIBS) $views $::env(CLOCK_DB) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
if {[llength $failures] > 0} {
  finish
}
file mkdir $::env(CLOCK_REPORT_DIR)

# PARTITION VIEWS
# The clock tree inside a hardened partition stands in its view as min and max clock tree path tables on the clock
# pin, indexed by the pin's transition. They are read here, since the timer gives no latency per instance.
proc read_tree_tables {file} {
  set handle [open $file]
  set cell ""
  set pin ""
  set kind ""
  set template ""
  set templates {}
  set tables {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*lu_table_template\s*\(\s*(\w+)\s*\)} $line -> template_name]} {
      set current_template $template_name
    } elseif {[info exists current_template] && [regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> index]} {
      dict set templates $current_template [split [string map {" " ""} $index] ,]
      unset current_template
    } elseif {$cell eq "" && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set kind [expr {$type in {min_clock_tree_path max_clock_tree_path} ? $type : ""}]
      set template ""
    } elseif {$kind ne "" && [regexp {^\s*cell_rise\s*\(\s*(\w+)\s*\)} $line -> name]} {
      set template $name
    } elseif {$kind ne "" && $template ne "" && [regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> values]} {
      if {![dict exists $templates $template]} {
        close $handle
        error "template $template of $cell/$pin missing in $file"
      }
      set index [dict get $templates $template]
      set points [split [string map {" " ""} $values] ,]
      if {[llength $index] != [llength $points] || [llength $points] < 2} {
        close $handle
        error "table $kind of $cell/$pin in $file does not match its template"
      }
      dict set tables $pin $kind [list $index $points]
      set kind ""
      set template ""
    }
  }
  close $handle
  if {$cell eq ""} {
    error "no cell in $file"
  }
  return [list $cell $tables]
}
proc interpolate {table slew} {
  lassign $table index points
  set last [expr {[llength $index] - 2}]
  for {set position 0} {$position < $last && $slew > [lindex $index $position+1]} {incr position} {}
  set x0 [lindex $index $position]
  set x1 [lindex $index $position+1]
  set y0 [lindex $points $position]
  set y1 [lindex $points $position+1]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
set tree_tables {}
foreach file $views {
  if {[catch {read_tree_tables $file} result]} {
    fail $result
    continue
  }
  lassign $result cell tables
  if {[dict size $tables] == 0} {
    fail "no clock tree path tables in $file"
    continue
  }
  dict for {pin kinds} $tables {
    if {[dict size $kinds] != 2} {
      fail "$file gives $cell/$pin only [dict keys $kinds]"
    }
  }
  dict set tree_tables $cell $tables
  puts "view $cell: clock tree tables on [dict keys $tables]"
}
if {[llength $failures] > 0} {
  finish
}

# DESIGN
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
# Insertion and skew are given as built, without the derates of the constraints.
unset_timing_derate
if {[sta::time_sta_ui 1e-12] != 1.0} {
  fail "the time unit is not 1 ps"
  finish
}

# SINKS
# Registers are the standard cells' flops, macros the memories and the sensor, and a partition's sinks are its
# registers behind the view's clock tree delay.
proc add_sink {clock kind name early late} {
  global sinks
  if {![dict exists $sinks $clock $kind]} {
    dict set sinks $clock $kind [list $early $name $late $name 0]
  }
  lassign [dict get $sinks $clock $kind] min min_name max max_name count
  if {$early < $min} {
    set min $early
    set min_name $name
  }
  if {$late > $max} {
    set max $late
    set max_name $name
  }
  dict set sinks $clock $kind [list $min $min_name $max $max_name [incr count]]
}
set sinks {}
set unclocked {}
set partition_rows {}
set block [ord::get_db_block]
# A memory's second clock pin (the register file's wclk) has no check of its own, so macros' clock pins are
# taken from their Liberty ports as well.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$instance getName]]] {
    set port [get_property $pin liberty_port]
    if {$port ne "" && [get_property $port is_clock] && [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
}
foreach {name pin} $clock_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name $clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set instance [$block findInst [get_full_name [get_property $pin instance]]]
  set master [[$instance getMaster] getName]
  set port [get_name [get_property $pin liberty_port]]
  if {[dict exists $tree_tables $master $port]} {
    set tables [dict get $tree_tables $master $port]
    set inner_early [interpolate [dict get $tables min_clock_tree_path] [get_property $pin slew_min_rise]]
    set inner_late [interpolate [dict get $tables max_clock_tree_path] [get_property $pin slew_max_rise]]
    add_sink $clock partitions "$name inside" [expr {$early + $inner_early}] [expr {$late + $inner_late}]
    lappend partition_rows [format "%-14s %-6s pin %6.1f to %6.1f ps, inside %6.1f to %6.1f ps, registers %6.1f to %6.1f ps" \
      $name $clock $early $late $inner_early $inner_late [expr {$early + $inner_early}] [expr {$late + $inner_late}]]
  } elseif {[dict exists $tree_tables $master]} {
    fail "$name: the view of $master has no clock tree tables on $port"
  } elseif {[[$instance getMaster] isBlock]} {
    add_sink $clock macros $name $early $late
  } else {
    add_sink $clock registers $name $early $late
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] clock pins not on exactly one clock, first [lindex $unclocked 0]"
}
foreach master [dict keys $tree_tables] {
  set placed 0
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq $master} {
      incr placed
    }
  }
  if {$placed == 0} {
    fail "no instance of the partition $master"
  }
}
if {[dict size $sinks] == 0} {
  fail "no clocked register"
  finish
}

# REPORT
# The specification gives no limit on insertion delay, so it is reported only.
set lines $partition_rows
dict for {clock kinds} $sinks {
  set low inf
  set high -inf
  dict for {kind figures} $kinds {
    lassign $figures min min_name max max_name count
    lappend lines [format "%-6s %-10s %6d sinks  insertion %6.1f to %6.1f ps  skew %6.1f ps  (earliest %s, latest %s)" \
      $clock $kind $count $min $max [expr {$max - $min}] $min_name $max_name]
    set low [expr {min($low, $min)}]
    set high [expr {max($high, $max)}]
  }
  set skew [expr {$high - $low}]
  lappend lines [format "%-6s %-10s insertion %.1f to %.1f ps (no limit), skew %.1f ps (limit %s ps)" \
    $clock all $low $high $skew $skew_limit]
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps at %s, over %s ps" $clock $skew $::env(CLOCK_CORNER) $skew_limit]
  }
}
puts [join $lines \n]
set handle [open $::env(CLOCK_REPORT_DIR)/clock_tree_$::env(CLOCK_CORNER).txt w]
puts $handle [join $lines \n]
close $handle

finish
